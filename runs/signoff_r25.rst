Runs R25 and R26: make signoff of efb699a
=========================================

R25 (the partition) and R26 (the top) are one ``make signoff`` on a clean
clone of commit efb699a with ``build/`` an empty folder, 8 threads a
partition stage and 11 a top stage after synthesis, with the locked
limits linked beside the clone so that each sign-off run's lock check
compares them. It is the candidate run of Release 1.1, after R24's top
crashed in its second ECO round (*Runs R23 and R24: make signoff of
407bd27*). Efb699a changes only the top's ECO script and the order of
``make signoff``, so the partition's stages are expected to repeat R23's.

============ ===================== ==================================================
part         start (UTC)           what it built
============ ===================== ==================================================
1            2026-12-26 21:47:44   the top's synthesis (beside); the partition whole,
                                   from synthesis to its views; the top's floorplan
                                   and the partition's sign-off run (beside) had
                                   begun when the part was stopped, at about 00:20
2            2026-12-27 00:22:33   every stage of part 1 kept ("inputs unchanged");
                                   the partition's whole sign-off run and its release
                                   run (beside the top); the top from its floorplan
                                   on
============ ===================== ==================================================

Partition stages of part 1, beside trial T15 (7 threads) for most of
them::

    synth 54 s, floorplan 46 s, global_place 92 s, place 42 s, placed_timing 37 s,
    cts 59 s, cts_timing 97 s, route 2367 s, gds 88 s, eco 2120 s,
    eco2 3238 s, final 268 s, views 61 s

Both ECO rounds' reports (``eco.txt``, ``eco2.txt``, the slew pass's
lines with them) and the final timing report equal R23's line for line,
and the fast timing view is the same file byte for byte. The next part
keeps these stages and goes on from the top's floorplan.

Partition sign-off, part 2
--------------------------

The partition's whole sign-off run (``signoff run signoff/ldu_link.toml -j
4 --record``, beside the top's floorplan, placement and clock tree) ended
at 00:38 UTC, this time with the locked limits beside the clone, so its
lock check compared them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ldu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of its 125 figures (``build/signoff/ldu_link/report.json``)
equals R23's but the RTL simulation's time: setup +27.7 ps at SS, hold
+7.4 ps at FF, ``clk_core`` port skew in the function mode 31.3 / 25.7 / 23.7 ps at
SS / TT / FF (43.0 ps in the shift mode at SS, against 500), clock-pin slew 43.1 ps at
TT, static IR 0.473% (VSS), 0 routing violations, 0 DRC violations,
27,641 placed cells, cell area 4,449.1 um2, power 62.1 mW, aspect 2.446.
The figures it wrote to ``runs/signoff.csv`` are those already committed
from R23.

The release run followed at once in the same clone, beside the top's
routing (``signoff run signoff/ldu_link.toml --release -j 4 --out
build/signoff/ldu_link.release``, 00:38 to 00:53 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldu_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Trials beside part 2
--------------------

Two trials ran apart on spare cores during part 2, on trial T15's
second-round top (*Runs R23 and R24: make signoff of 407bd27*, section
*Trial T15*) with the partition's final database of R25, which is R23's
to the figure. Neither changes the run or its commit.

Flat timing in the other modes (``scripts/flat_timing.py --modes shift
capture mbist``, 3 sessions at once, 407bd27's script, which efb699a
leaves unchanged). T15's earlier run gave the function mode. Every mode
passes, with the function mode's worst paths in the capture and MBIST
modes::

    mode     corner  setup WNS   setup TNS   hold WNS    hold TNS    paths  skew (ps)  unannot
    shift    slow       371.5         0.0       10.6         0.0    49882       90.6        0
    shift    fast       616.2         0.0        6.9         0.0    49882       70.3        0
    capture  slow         2.9         0.0       10.6         0.0    49882       90.6        0
    capture  fast       227.7         0.0        6.2         0.0    49882       70.3        0
    mbist    slow         2.9         0.0       10.6         0.0    49882       90.6        0
    mbist    fast       227.7         0.0        6.2         0.0    49882       70.3        0

Trial T16, the top's hand-off views. ``make handoff`` had built only the
partition's views since its SDC files state fixed port budgets; its top
path had not run. ``scripts/handoff.py`` of 00d94b3 (equal to efb699a's)
ran at 2 threads with T15's second-round database, its extraction and
netlist standing in for the top's final files and R24's routed GDS for
its final GDS. It built all 42 views of both levels (12 SDC files a
level: four modes at three corners) in 1,218 s::

    handoff: 42 files, 592.8 MB in /var/cache/duddon/h4/handoff, 1218 s

Each top SDC file names the reference register of each clock and its
early and late arrival at its corner (``clk_core`` at SS: 706.4 / 815.9 ps
at ``g_link[3].u_rx_slice.skid_data[44]``, the register that the flat
check's top budgets count from), and states each budget as a fixed delay,
for example ``set_input_delay -clock clk_core -max 1165.93 $lane_in``.
The top's resolved budgets were not compared with those of the sign-off
command's session, as the partition's were on R20.

Top, run R26
------------

Stages (part 2, 11 threads; the top's synthesis ran beside the partition
in part 1)::

    floorplan 90 s, place 439 s, placed_timing 63 s, cts 225 s, cts_timing 217 s,
    route 3162 s, gds 497 s, eco 2530 s, eco2 2295 s, final 903 s

Placement and the clock tree gave R24's reports line for line (the same
inputs: efb699a changes no stage before the ECO). Setup after the clock
tree was +6.9 ps at SS and hold +6.1 ps at FF; the partitions'
``clk_core`` registers sat 4.3 ps from the top's mean at SS and 22.7 ps
after it at FF. Routing ended with 0 violations and no antenna
violations. The GDS stage merged the partition's GDS with one definition
of each cell, as in R24, and so did the final stage::

    merge-gds: .../final.gds: 133 cells of ldu_link also in duddon_ldu, 133 kept from duddon_ldu,
      0 of its via cells renamed, 31 library cells and 8 other cells taken from ldu_link

Both ECO rounds gave trial T15's reports line for line (``eco.txt``,
``eco2.txt``), each routed incrementally with 0 router violations (empty
``eco_drc.rpt`` and ``eco2_drc.rpt``)::

    before   setup WNS     4.8 TNS       0.0  hold WNS   16.8 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0
    before   setup WNS   225.4 TNS       0.0  hold WNS  -16.7 TNS  -4026.2 (ps, FF)  slew misses 0  cap misses 0
    repaired setup WNS     6.8 TNS       0.0  hold WNS   -0.1 TNS     -0.1 (ps, SS)  slew misses 0  cap misses 0 (new nets without parasitics)
    ..., 2936 hold buffers by hand, 5715 nets routed again (incremental, 7130 nets for pins across a worker edge detailed route)

    before   setup WNS     2.7 TNS       0.0  hold WNS  -10.5 TNS    -10.5 (ps, SS)  slew misses 0  cap misses 0
    before   setup WNS   227.9 TNS       0.0  hold WNS  -14.2 TNS    -14.2 (ps, FF)  slew misses 0  cap misses 0
    repaired setup WNS     6.7 TNS       0.0  hold WNS   28.1 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0 (new nets without parasitics)
    ..., 573 hold buffers by hand, 1150 nets routed again (incremental, 7131 nets for pins across a worker edge detailed route)

The final report (``timing_final.txt``)::

    mode     setup WNS   setup TNS  failing  hold WNS   (ps, final, propagated clocks)
    SS func        3.0         0.0        0      28.2
    FF func      227.7         0.0        0       7.7
    FF shift     616.2         0.0        0      10.2
    standard cells 265196 (LVT 189416, RVT 71237, SLVT 4543 = 1.7%), area 59769 um2

At FF the partitions' ``clk_core`` registers now sit up to 37.2 ps after
the top's mean (``clock_final_FF.txt``; 22.7 ps after the clock tree),
and 24.1 ps at SS.

Hold padding of the top, counted in the netlists: 7,179 HB4xp67 delay
cells in the routed netlist and 7,808 in the final one; the two ECO
rounds placed 3,509 hold cells by hand (HB4xp67 and BUFx2,
``flow/duddon_ldu/eco.tcl``), and the BUFx2 cells grew from 16,514 to
19,392 between the routed and the final netlist. The partition's
netlists hold 1,118 HB delay cells routed and 1,447 final, in each of
the eight copies.

Checks of the project (``build/logs/checks.log``, beside the top's
sign-off run, ``make -k -j3 CHECK_JOBS=2``), on both levels' final
netlists and databases:

* floorplan and scan stitching: pass at both levels;
* four-state simulation: PASS on the RTL and on the netlists (2,000
  ``clk_core`` samples after reset, 0 unknown);
* GDS check: PASS, each cell defined once in both GDS files (the top's:
  209 cells, 138 routing shapes repeated in its own cells);
* MBIST through the TAP: PASS, the clean run and both forced faults (link
  5 macro 4 sets fail bit 34 alone, link 2 macro 1 fail bit 13 alone);
* flat timing: PASS in all four modes, 8 sessions, the figures of the
  trial above to the picosecond (setup +2.9 ps at SS on
  ``lane_rx_data[1]`` into link 0, hold +6.2 ps at FF on
  ``lane_rx_data[1155]`` into link 4, skew across levels 72.7 ps
  ``clk_core`` and 90.6 ps ``clk_ring`` at SS, 70.3 ps at FF);
* SLVT share: PASS, 8.2% of 274,495 standard cells;
* scan shift and capture: PASS; partition 4 chains, capture 5,452 bits,
  0 wrong; assembled block 32 chains at both skews, capture 52,539 bits,
  0 wrong, 0 unknown (R15: 256 unknown), 2,913 s of simulation.

``make handoff`` ran in the clone once the final top existed, beside the
top's sign-off (2 OpenROAD threads, 1,236 s), and ``make picture`` after
it (115 s for the top).

The top's whole sign-off run (``signoff run signoff/duddon_ldu.toml -j 8
--record``) ran from 03:30 to 04:14 UTC beside the checks, and ``make
signoff`` ended there with every part passed::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS duddon_ldu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: exit 0

Its figures against R15's (Release 1.0's top, on R14's partition):

========================================== ========================== ==========================
figure                                     R26                        R15
========================================== ========================== ==========================
setup at SS, every mode                    +3.0 ps                    +8.4 ps
hold at FF, every mode                     +7.7 ps                    +8.9 ps
``clk_core`` port skew SS / TT / FF        23.7 / 20.3 / 18.5 ps      28.9 / 26.2 / 26.0 ps
clock-pin slew at TT                       48.5 ps                    53.7 ps
data slew, worst                           300.1 ps at FF             264.5 ps at SS
static IR VDD / VSS                        1.37% / 1.27%              1.37% / 1.27%
router violations                          0 (route, both rounds)     0 (sign-off; round 1 retried
                                                                      after DRT-1231)
placed cells in the top                    53,367                     48,998
cell area                                  7,137.4 um2                6,825.3 um2
hold cells by hand in the ECO rounds       3,509                      650
wire length                                513,699 um                 499,768 um
power (TT, workload)                       522.7 mW                   522.5 mW
========================================== ========================== ==========================

The release runs, the hand-off and the pictures are in *Release 1.1
(commit efb699a, runs R25 and R26)*.
