Runs R23 and R24: make signoff of 407bd27
=========================================

R23 (the partition) and R24 (the top) are one ``make signoff`` on a clean
clone of commit 407bd27 with ``build/`` an empty folder, 8 threads a
partition stage and 11 a top stage after synthesis. The run is in parts
on the same clone, build folder and commit; each part keeps every stage
whose inputs' content is unchanged and goes on from the first stage that
has no result:

============ ===================== ==================================================
part         start (UTC)           what it built
============ ===================== ==================================================
1            2026-12-26 16:32:58   the top's synthesis (beside); the partition from
                                   synthesis through its first ECO round; stopped in
                                   the second round
2            2026-12-26 18:32:28   the partition's second round again, its final
                                   database and views, its whole sign-off run (beside
                                   the top); the top from its floorplan through its
                                   first ECO round; stopped at 21:22 UTC in the top's
                                   second round (a crash of the repair step)
============ ===================== ==================================================

The partition passed both its whole sign-off run and its release run.
The top did not reach its final database, and the run ends there: the
fix of the crash changes the commit (efb699a), so its ``make signoff``
starts again from an empty build (runs R25 and R26).

Partition, run R23
------------------

Stages (part 1 unless named)::

    synth 54 s, floorplan 56 s, global_place 132 s, place 45 s, placed_timing 40 s,
    cts 64 s, cts_timing 108 s, route 2473 s, gds 86 s, eco 2149 s,
    eco2 3296 s (part 2), final 266 s (part 2), views 60 s (part 2)

Through its first ECO round the partition gives R21's figures to the
picosecond (*Run R21: make signoff of cf1394e, stopped in the partition's
slew pass*). The second round gives R21's lines,
and the slew pass then gives trial T13's (*Slew pass after the partition's
second ECO round (trials T10 and T11)*): six pins
over 304 ps on its own extraction (worst 439.9 ps), mended by three
repeaters and two stronger drivers, and the judging pass finds none
(``build/ldu_link/out/eco2.txt``)::

    before   setup WNS    24.8 TNS       0.0  hold WNS   -7.1 TNS    -11.6 (ps, both corners)  slew misses 9  cap misses 0
    repaired setup WNS    24.8 TNS       0.0  hold WNS    8.1 TNS      0.0 (ps, both corners)  slew misses 5  cap misses 0 (new nets without parasitics)
    4 output port buffers, 544 nets routed again (incremental, 4317 nets for pins across a worker edge detailed route)
    slew pass on repair.odb (setup WNS 26.9 ps, hold WNS 7.4 ps, 5 pins over the 320 ps limit): 6 pins over 304 ps on 5 nets,
      2 drivers resized, 3 repeaters, 0 not repaired, 10 nets routed again (incremental, 0 nets for pins across a worker edge detailed route)
    slew pass on slew1.odb (setup WNS 27.7 ps, hold WNS 7.4 ps, 0 pins over the 320 ps limit): no pin over 304 ps at either corner

The final report (``timing_final.txt``)::

    mode     setup WNS   setup TNS  failing  hold WNS   (ps, final, propagated clocks)
    SS func       27.7         0.0        0      22.6
    FF func      297.9         0.0        0       7.4
    standard cells 69601 (LVT 28731, RVT 35203, SLVT 5667 = 8.1%), area 10306 um2

The routed netlist holds 1,118 delay cells (HB*), the final one 1,447
(R20: 1,118 and 1,554). The views were written one corner a session.

The partition's whole sign-off run (``signoff run signoff/ldu_link.toml -j
4 --record``, beside the top's floorplan, placement and clock tree, 800 s)
ended at 19:46 UTC::

    SIGNOFF PASS ldu_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its lock check had nothing to compare, since the clone's parent folder
held no locked limits then. The locked limits were linked beside the
clone before the release runs, whose lock check compares them (and
``signoff lock`` in the clone passes: 0 of 2 locked files missing or
changed).

Figures of the partition's sign-off (``build/signoff/ldu_link/report.json``):

========================================== ==========================================================
figure                                     R23
========================================== ==========================================================
setup at SS, every mode                    +27.7 ps (``u_mbist_collar.enable_q`` to bank 0's ``wd_in[242]``)
hold at FF, every mode                     +7.4 ps (a scan hop in ``u_slot_rx.skid_data``)
``clk_core`` port skew SS / TT / FF        31.3 / 25.7 / 23.7 ps (at most 50)
clock-pin slew at TT                       43.1 ps, 0 of 5,458 pins over (at most 60)
data slew, worst                           273.9 ps at SS (``wire12417/A``), 0 pins over 320
static IR VDD / VSS                        0.427% / 0.473% (at most 0.6%)
routing violations, DRC                    0, clean
placed cells, cell area                    27,641, 4,449.1 um2
power (TT, workload)                       62.1 mW
========================================== ==========================================================

The partition's release run followed at once in the same clone, beside
the top's routing (``signoff run signoff/ldu_link.toml --release -j 4
--out build/signoff/ldu_link.release``, started 19:59 UTC, 836 s), on the
same build and with the figures that the whole run had just written to
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldu_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, run R24
------------

Stages (part 2; the top's synthesis ran beside the partition in part 1)::

    floorplan 77 s, place 377 s, placed_timing 62 s, cts 235 s, cts_timing 201 s,
    route 2866 s (0 violations, 500,839 um of wire), gds 432 s, eco 2247 s

After the clock tree, setup was +6.9 ps at SS and hold +6.1 ps at FF
(flow's report, propagated clocks). The partitions' ``clk_core`` registers
sat 4.3 ps from the top's mean at SS but 22.7 ps after it at FF (567.5
ps against 544.8 ps for link 0): the tree is balanced at the slow corner,
and the lane inputs from the top's ports into the partitions lose that
much hold at the fast one.

The GDS stage merged the partition with ``scripts/merge_gds.py`` for the
first time on the real top::

    merge-gds: routed.gds: 133 cells of ldu_link also in duddon_ldu, 133 kept from duddon_ldu,
      0 of its via cells renamed, 31 library cells and 8 other cells taken from ldu_link

``scripts/gds_check.py`` passed on that GDS and the partition's, run apart
(each cell defined once, 161 and 97 routing shapes repeated in the
designs' own cells, within its share).

The first ECO round (``eco.txt``) is the first at the top with the
router's worker-edge search. Its incremental detailed route ended with 0
violations and no DRT-1231 stop, in 37 minutes (R15's round: 98 minutes
with one retry)::

    before   setup WNS     4.8 TNS       0.0  hold WNS   16.8 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0
    before   setup WNS   225.4 TNS       0.0  hold WNS  -16.7 TNS   -4026.2 (ps, FF)  slew misses 0  cap misses 0
    repaired setup WNS     6.8 TNS       0.0  hold WNS   -0.1 TNS     -0.1 (ps, SS)  slew misses 0  cap misses 0 (new nets without parasitics)
    0 TAP scan enables tied low, 0 scan latches clocked earlier, 8 clk_ring pin buffers, 8 clk_ring delay buffers in 3 levels,
      4 clock buffers for slow clock pins (4 pins joined on the way), 1219 hold buffers by hand,
      2464 nets routed again (incremental, 7248 nets for pins across a worker edge detailed route)

It placed 1,219 hold buffers where R15's placed 553: of its 1,209 listed
pins, 483 are lane inputs of the partitions (``u_link/lane_rx_*``) and
711 are inputs of the top's transmit slice registers, mostly in links 0
to 2. The
partition of this flow pads its lane inputs less than Release 1.0's did.

The second round read the first round's extraction::

    before   setup WNS     1.4 TNS       0.0  hold WNS  -11.3 TNS     -11.3 (ps, SS)
    before   setup WNS   227.5 TNS       0.0  hold WNS  -14.9 TNS     -15.1 (ps, FF)

and its ``repair_timing -setup`` stopped with a segmentation fault in its
buffer-removal move (``Resizer::stitchTrees`` under
``estimateSlewsAfterBufferRemoval``), after three resizes had taken setup
to +5.5 ps. ``make signoff`` then ran the top's sign-off and checks on a
missing final database, which failed at once; the whole run ended at
21:29 UTC.

Flat timing of the first round, run apart
-----------------------------------------

The project's flat check (``scripts/flat_timing.py``) ran on the first
round's netlist and extraction with R23's final partition, in the
function mode: setup +1.4 ps at SS, as the top's own session, and hold
-14.9 ps at FF with a total of -2,660.7 ps. The top budgets counted from
the top's own registers (``flat: reference clk_core ...
u_mbist_ctrl.fail[36]`` at FF). Of 625 hold misses, 623 end on lane
registers inside the partitions (worst -12.3 ps, links 4 and 5 mostly),
one on the clk_ring scan hop that the second round mends, one on a
transmit slice register.

At ``lane_rx_data[1211]``, the top's session read +3.2 ps at the partition
pin (``g_link[4].u_link/lane_rx_data[187]``) where flat timing reads
-12.3 ps. The partition's fast view gives that pin a hold constraint of
109.7 ps. The partition's own session, with the SDC's 5% derate, times
the same path with a capture clock of 216.7 ps and 86.8 ps from the pin to
the register, which gives 126.0 ps; without the derate it gives 111.1 ps.
``write_timing_model`` writes the view at nominal delays, so every input
pin's hold constraint misses the derate on the partition's own clock and
path. Over every input pin of the partition at FF, at its binding register,
that gap is 13.4 to 15.2 ps on the lane inputs and at most 17.7 ps.

Commit efb699a makes the top's ECO take 18 ps more hold target (28 ps) at
a partition's input pin and leave 20 ps more setup room there, and takes
the buffer-removal move out of the top's ``repair_timing``. The four-state
simulation passed on the first round's netlist with R23's final partition
netlist (0 unknown after reset), run apart.

Trial T15: the top's ECO rounds of efb699a on R24's routed database
-------------------------------------------------------------------

T15 ran both of efb699a's top ECO rounds, with the flow's own commands, on
R24's routed database and R23's views, at 7 threads (R24: 11), beside
R25's partition flow. The first round listed 2,743 pins (2,017 of them
partition input pins, under their 28 ps target) and routed with 0
violations (57 minutes)::

    before   setup WNS     4.8 TNS       0.0  hold WNS   16.8 TNS      0.0 (ps, SS)
    before   setup WNS   225.4 TNS       0.0  hold WNS  -16.7 TNS   -4026.2 (ps, FF)
    repaired setup WNS     6.8 TNS       0.0  hold WNS   -0.1 TNS     -0.1 (ps, SS) (new nets without parasitics)
    ... 2936 hold buffers by hand, 5715 nets routed again (incremental, 7130 nets for pins across a worker edge detailed route)

Flat timing of that round (function mode, run apart): setup +2.7 ps at
SS, hold -14.2 ps at FF on the top's own ``clk_ring`` scan hop
(``return_data[0][13]`` to ``return_valid[0][0]``, behind the round's
ring delay buffers, which the second round mends), and -1.8 ps on the
worst path across the levels (``lane_rx_data[1248]``; R24's round: -12.3
ps); hold total -23.2 ps (R24's round: -2,660.7 ps). Skew across levels:
76.9 ps (``clk_core``) and 89.8 ps (``clk_ring``) at SS, 73.9 and 63.8 ps
at FF.

The second round's repair passed the point where R24's crashed and routed
with 0 violations (57 minutes)::

    before   setup WNS     2.7 TNS       0.0  hold WNS  -10.5 TNS    -10.5 (ps, SS)
    before   setup WNS   227.9 TNS       0.0  hold WNS  -14.2 TNS    -14.2 (ps, FF)
    repaired setup WNS     6.7 TNS       0.0  hold WNS   28.1 TNS      0.0 (ps, SS) (new nets without parasitics)
    ... 573 hold buffers by hand, 1150 nets routed again (incremental, 7131 nets for pins across a worker edge detailed route)

The top then holds 3,509 hold buffers from its two rounds, against R15's
650: the price of the partition's lighter padding at its lane inputs, of
the partitions' later clock at FF and of the views' missing derate.

Flat timing of the second round (function mode, run apart, with R23's
final partition and the round's own extraction) passes: setup +2.9 ps at
SS (the worst path across the levels, ``lane_rx_data[1]`` into link 0's
lane 0), hold +10.6 ps at SS and +6.2 ps at FF (``lane_rx_data[1155]``
into link 4), skew across levels at most 90.6 ps (``clk_ring``, SS) and
72.7 ps (``clk_core``, SS), every net annotated::

    mode     corner  setup WNS   setup TNS   hold WNS    hold TNS    paths  skew (ps)  unannot
    func     slow         2.9         0.0       10.6         0.0    49866       90.6        0
    func     fast       227.7         0.0        6.2         0.0    49866       70.3        0
    flat-timing: PASS, 2 sessions

The other three modes were not run in the trial. The four-state
simulation passed on the second round's netlist with R23's final
partition netlist (0 unknown after reset). No final stage, sign-off run,
scan or MBIST simulation ran on T15.

