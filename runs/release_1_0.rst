Release 1.0 (commit 23db078, runs R14 and R15)
================================================

Release 1.0 is commit 23db078. Its run is one ``make signoff`` on a clean
clone of that commit with ``build/`` an empty folder (the partition R14,
the top R15), followed by ``signoff run --release`` at both levels on the
same build, ``make handoff`` and ``make picture``. Stage times, ECO lines
and the checks' output are in *make signoff on a clean checkout of 23db078
(runs R12 to R15)*, section *Runs R14 and R15*.

**The block is not signed off.** Neither level has SIGNOFF PASS. Every
check of the sign-off command passes at both levels but the locked aspect
goal, which divides figures that the command does not measure, and the
top's check of levels, which needs the partition's PASS. Two of the
project's own checks fail on the final netlists: flat timing (setup
-2.6 ps at SS on one top input port) and four-state simulation
(``scan_out`` unknown after reset).

Verdicts
--------

============ ======================================= =============================================
level        whole run (``make signoff``)             ``signoff run --release``
============ ======================================= =============================================
ldu_link     SIGNOFF OPEN: 27 passed; open: goals     SIGNOFF FAIL: 28 passed; failed: goals
             (the aspect goal alone)                  (the aspect goal alone; record 19 of 19)
duddon_ldu   SIGNOFF FAIL: 26 passed; failed: clocks  SIGNOFF FAIL: 27 passed; failed: clocks
             (the stale pending row of the clock-pin  (the same row), levels, goals (the aspect
             slew alone); open: levels, goals         goal); record 19 of 19
============ ======================================= =============================================

The partition's whole run ran twice on the same database, once in each
part of R14's ``make signoff`` (1,253 s and 1,047 s), with the same
verdict and figures; its release run took 1,916 s. The top's whole run
took 4,215 s, and its release run (``signoff run
signoff/duddon_ldu.toml --release -j 7 --out
build/signoff/duddon_ldu.release``, beside ``make handoff`` and a
partition flow of a later commit) 4,482 s::

    FAIL  clocks       44 of 45 items passed, 4090 s
            fail pending/*: nothing fails under the pending row duddon_ldu:clocks: remove the row
    PASS  drc          3 of 3 items passed, 4390 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ldu_link: build/signoff/ldu_link/report.json says OPEN [open: the partition's run R10 is OPEN on its aspect goal only, ...]
    ERROR goals        3 of 4 items passed, 0 s
            error aspect_width_to_height: this run measured no figure width_um; ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL duddon_ldu (not signed off): 27 passed; failed: clocks, levels, goals; not applicable: frozen, antenna, rebuilt, faults

The partition's release run::

    ERROR goals        3 of 4 items passed, 0 s
            error aspect_height_to_width: this run measured no figure height_um; ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ldu_link (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed in both release runs: at the top lock, design,
size, structure, bench, placement, crossings, equiv, power, grid,
coverage, parasitics, gatesim, electrical, corners, slack, macros, lvs,
ir, rtl, routing, mutants, exceptions, constrained, sdc and drc.

The top's clocks check fails on one item only: the pending row kept for
R11's clock-pin slew miss, which nothing fails under any more. Clock-pin
slew is 53.7 ps at TT against 60, with 0 of 9,043 pins over (R11: 62.5 ps
on 2 pins); the row is gone from ``signoff/pending`` after 23db078.

Figures of the release
----------------------

========================================== ====================== =========================
figure (sign-off, or the check named)      ldu_link (R14)         duddon_ldu (R15)
========================================== ====================== =========================
setup at SS, every mode                    +50.5 ps               +8.4 ps
hold at FF, every mode                     +8.0 ps                +8.9 ps
port skew clk_core SS / TT / FF            44.5 / 37.9 / 34.4 ps  28.9 / 26.2 / 26.0 ps
clock-pin slew at TT                       45.7 ps                53.7 ps
data slew at SS, TT, FF                    met                    met (worst 264.5 ps)
static IR VDD / VSS                        0.43% / 0.48%          1.37% / 1.27%
routing violations, DRC                    0, clean               0, clean
die                                        80.352 x 196.560 um    741.744 x 270.000 um
die area                                   15,794 um2             200,271 um2
power (TT, workload)                       62.2 mW                522.5 mW
========================================== ====================== =========================

Checks of the project on both levels' final netlists (R14 + R15):

* flat timing (``make flat-timing``): setup -2.6 ps at SS on one top input
  port, hold +2.8 ps at FF, skew across levels 60.0 ps (``clk_core``) and
  86.7 ps (``clk_ring``) at SS;
* SLVT share (``make slvt-share``): 7.6% of 290,430 assembled cells;
* scan shift and capture (``make scan-sim``): every bit as expected at
  both skews; capture 5,452 bits (partition) and 52,283 bits (assembled),
  0 wrong;
* MBIST through the TAP (``make mbist-sim``): all 48 macros pass, and each
  forced fault sets only its macro's fail bit;
* four-state (``make fourstate-sim``): the RTL passes; the netlists fail,
  with ``scan_out`` unknown after reset;
* floorplan and scan stitching (``make check-floorplan``,
  ``scan-stitch-check``): pass at both levels.

Hand-off views
--------------

``make handoff`` ran in the same clone after the top's sign-off and
beside the top's release run (2 OpenROAD threads), on R14's and R15's
final databases. It took 266 s and built all 26 views, with no view
missing::

    handoff: 26 files, 576.6 MB in build/handoff, 266 s (logs in build/handoff.logs)
    commit   23db0788242441a2bfa39493b182dfb829874ad0 (dirty, 1 changed paths)
      changed   M runs/signoff.csv

The one changed path is the figures file that the whole sign-off runs of
the same ``make signoff`` had just written. The views are those of R10
and R11's hand-off: each level's GDS (the top's, 129.1 MB, with the
partition merged), abstract LEF, Liberty at SS, TT and FF, netlist, SPEF
under three corner names (one extraction, since ASAP7 has one set of RC
rules; equal checksums) and the SDC of the four modes. The partition's
Liberty views were written one corner a session (``views`` stage); the
fast view's least clock-to-output is 113.4 ps (``ring_out_data[7]``)
against 196.8 ps in the slow view, read from the views in
``build/ldu_link/out/``.

The scan simulation of the assembled block took 4,538 s (both skews side
by side, 5,010 cycles a run), and the MBIST simulation 314 s for the clean
run and 324 s for each forced fault.

Open at the release
-------------------

* Both locked aspect goals error, since they divide ``height_um`` and
  ``width_um``, which the command does not measure (it gives
  ``die_height_um`` and ``die_width_um``); the measured aspects, 2.446 and
  2.747, lie inside their bounds. The top's levels check cannot pass while
  the partition is OPEN.
* Flat timing: setup -2.6 ps at SS on ``fab_tx_data[1162]``, whose budget
  the flat session counts from a reference register among both levels'
  registers; the top's own sign-off meets it by +8.4 ps.
* Four-state simulation on the netlists: each chain ends on a lockup latch
  behind unreset flops. The flow after 23db078 ends each partition chain
  on a reset flop; that flow has no ``make signoff`` of both levels yet.
* Hold padding at the boundaries, as traced in *Hold cells on scan hops,
  and scan order by clock gate (trial T3)*.
