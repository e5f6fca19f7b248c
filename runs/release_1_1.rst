Release 1.1 (commit efb699a, runs R25 and R26)
==============================================

Release 1.1 is commit efb699a. Its run is one ``make signoff`` on a clean
clone of that commit with ``build/`` an empty folder (the partition R25,
the top R26), in two parts on the same clone, build folder and commit,
followed by ``signoff run --release`` at both levels on the same build,
``make handoff`` and ``make picture``. The locked limits were linked
beside the clone for the whole run, so that every lock check compared
them. Stage times, ECO lines and the checks' output are in *Runs R25
and R26: make signoff of efb699a*.

**Both levels are signed off.** The partition and the top give SIGNOFF
PASS in their whole runs and in their release runs, every check passing
but those the command finds not applicable, and the project's own checks
pass on both levels' final netlists.

Verdicts
--------

============ ========================================= =============================================
level        whole run (``make signoff``)               ``signoff run --release``
============ ========================================= =============================================
ldu_link     SIGNOFF PASS: 28 passed; not applicable:   SIGNOFF PASS: 29 passed (lock 2 of 2,
             frozen, antenna, rebuilt, levels, faults,  record 20 of 20); not applicable: frozen,
             record                                     antenna, rebuilt, levels, faults
duddon_ldu   SIGNOFF PASS: 29 passed (levels 1 of 1,    SIGNOFF PASS: 30 passed (lock 2 of 2, levels
             goals 5 of 5); not applicable: frozen,     1 of 1, goals 5 of 5, record 20 of 20); not
             antenna, rebuilt, faults, record           applicable: frozen, antenna, rebuilt, faults
============ ========================================= =============================================

The partition's whole run (``-j 4 --record``) ran beside the top's
floorplan, placement and clock tree and ended at 00:38 UTC; its release
run (``--release -j 4 --out build/signoff/ldu_link.release``) followed at
once, beside the top's routing, and ended at 00:53 UTC. The top's whole
run (``-j 8 --record``) ran from 03:30 to 04:14 UTC beside the project's
checks::

    PASS  ir           2 of 2 items passed, 912 s
    PASS  routing      6 of 6 items passed, 1518 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 2873 s
    PASS  clocks       44 of 44 items passed, 3457 s
    PASS  sdc          44 of 44 items passed, 3473 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS duddon_ldu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's release run (``signoff run signoff/duddon_ldu.toml --release -j
8 --out build/signoff/duddon_ldu.release``) was started at 04:13:13 UTC,
61 s before the whole run ended and wrote ``runs/signoff.csv`` (04:14:11);
the two overlapped only in the whole run's last check. The release run's
record check compares its figures with that file once they are measured.

It ended at 05:13:08 UTC (3,595 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3003 s
    PASS  clocks       44 of 44 items passed, 3572 s
    PASS  sdc          44 of 44 items passed, 3586 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS duddon_ldu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed too: design, size, structure, bench, placement,
crossings, coverage, equiv, grid, macros, parasitics, electrical,
corners, slack, gatesim, power, lvs, ir, rtl, routing, mutants,
exceptions and constrained.

Figures of the release
----------------------

========================================== ========================== ==============================
figure (sign-off, or the check named)      ldu_link (R25)             duddon_ldu (R26)
========================================== ========================== ==============================
setup at SS, every mode                    +27.7 ps                   +3.0 ps (``fab_tx_data[45]``
                                                                      into link 0's transmit slice)
hold at FF, every mode                     +7.4 ps                    +7.7 ps (``fab_tx_data[1173]``)
port skew ``clk_core`` SS / TT / FF        31.3 / 25.7 / 23.7 ps      23.7 / 20.3 / 18.5 ps
clock-pin slew at TT                       43.1 ps, 0 of 5,458 over   48.5 ps, 0 of 9,043 over
data slew, worst                           273.9 ps at SS             269.8 ps at SS, 300.1 ps at FF
static IR VDD / VSS                        0.427% / 0.473%            1.37% / 1.27%
routing violations, DRC                    0, clean                   0, clean
die                                        80.352 x 196.560 um        741.744 x 270.000 um
aspect (goal)                              2.446 (height / width)     2.747 (width / height)
die area, utilization                      15,794 um2, 56.4%          200,271 um2, 67.5%
cells: synthesized / logic / placed        23,928 / 22,344 / 27,641   24,500 / 23,293 / 53,367
power (TT, workload)                       62.1 mW                    522.7 mW
throughput each way                        64 / 64 slot words per 66  64 / 64 (minimum over 8 links)
lane word to its frame bank (at most 8)    7 cycles
last token to the swap (at most 4)                                    3 cycles
mutants all / control                      93.3% / 85.0%              90.0% / 95.0%
coverage lines / branches                  99.65% / 99.61%            99.77% / 99.53%
========================================== ========================== ==============================

The assembled block holds 274,495 standard cells on the final databases
(53,367 in the top and 27,641 in each partition, ``make slvt-share``),
against the specification's estimate of about 208,000 as placed; the
flow's placement-stage count (tap cells aside) is 33,040 in the top and
25,020 in each partition, 233,200 assembled. Logic cells over both
levels: 202,045 (sign-off).

Hold padding, counted in the netlists:

============ ======================================= ====================================
level        routed netlist                          final netlist
============ ======================================= ====================================
ldu_link     1,118 HB delay cells                    1,447 HB delay cells
duddon_ldu   7,179 HB4xp67, 16,514 BUFx2             7,808 HB4xp67, 19,392 BUFx2; 3,509
                                                     hold cells placed by the two ECO
                                                     rounds (2,936 and 573)
============ ======================================= ====================================

Checks of the project on both levels' final netlists (R25 + R26, in the
same ``make signoff``, ``build/logs/checks.log``):

* flat timing (``make flat-timing``): PASS in every mode; setup +2.9 ps at
  SS (``lane_rx_data[1]`` into link 0), hold +6.2 ps at FF
  (``lane_rx_data[1155]`` into link 4), skew across levels between
  registers 72.7 ps (``clk_core``) and 90.6 ps (``clk_ring``) at SS,
  70.3 and 64.5 ps at FF; the top's port budgets count from the top's own
  registers (``clk_core`` at SS: 761.2 ps, the top's mean);
* four-state (``make fourstate-sim``): PASS on the RTL and on the
  netlists, 0 unknown in 2,000 ``clk_core`` samples after reset;
* scan shift and capture (``make scan-sim``): every bit as expected at
  both skews; capture 5,452 bits (partition) and 52,539 bits (assembled),
  0 wrong, 0 unknown;
* MBIST through the TAP (``make mbist-sim``): all 48 macros pass, and
  each forced fault sets only its macro's fail bit;
* SLVT share (``make slvt-share``): 8.2% of 274,495 assembled cells
  (partition 9.7%, top 2.1%);
* one definition of each cell (``make gds-check``): PASS on both GDS
  files;
* floorplan and scan stitching (``make check-floorplan``,
  ``scan-stitch-check``): pass at both levels.

Hand-off views
--------------

``make handoff`` ran in the same clone once the top's final database
existed, beside the top's sign-off run (2 OpenROAD threads), and built all
42 views in 1,236 s::

    handoff: 42 files, 595.5 MB in build/handoff, 1236 s (logs in build/handoff.logs)
    commit   efb699a0d0197cda33f198587814446ff7c61298 (dirty, 1 changed paths)
      changed   M runs/signoff.csv

The changed path is the figures file that the partition's whole sign-off
run of the same ``make signoff`` had written: R25's partition rows in
place of efb699a's (R20's figures; the rows committed later from R23 are
R25's to the figure). The top's rows were rewritten at 04:14, after the
hand-off. Each level has its GDS (the top's with the partition
merged, one definition of each cell), abstract LEF, Liberty at SS, TT and
FF (one corner a session), netlist, SPEF under three corner names (one
extraction) and one SDC for each of the four modes at each corner, with
the port budgets as fixed delays and each file's reference registers and
their arrivals in ``manifest.txt`` (the top's ``clk_core`` at SS: 706.4 /
815.9 ps early / late at ``g_link[3].u_rx_slice.skid_data[44]``). The
top's files were read back, run apart: an OpenROAD session at SS and one
at FF loaded the top's final database, ``final.spef`` and the
partition's view of the corner, read the function mode's hand-off SDC
with no sign-off procedure, and gave the sign-off's worst slacks on the
same endpoints::

    handoff .../duddon_ldu_func_ss.sdc: setup WNS 3.018 ps, hold WNS 28.151 ps   (sign-off: 3.018, 28.151)
    handoff .../duddon_ldu_func_ff.sdc: setup WNS 227.732 ps, hold WNS 7.736 ps  (sign-off: 227.737, 7.742)

The worst setup paths end at ``g_link[0].u_tx_slice.out_data[45]`` (SS)
and ``g_link[6].u_tx_slice.out_data[70]`` (FF), as in sign-off. This
compares worst slacks only, in the function mode at two corners, not
each port's budget; the other modes and TT were not read back.

``make picture`` wrote both layout pictures of the README from the final
GDS files (115 s for the top).

Open at the release
-------------------

* The assembled block is 32% over the cell estimate, much of it hold
  padding (above); area and power recovery is the next job.
* The top's worst data slew, 300.1 ps at FF against 320, is read higher
  at FF than at SS and was not traced.
* The partition's timing views carry no derate; the top's ECO covers it
  with a fixed margin measured on this partition.
