One ``make signoff`` from a clean checkout (runs R10, R11)
==========================================================

R10 (the partition) and R11 (the top) are one ``make signoff`` on a clean
clone of commit e2f36d7, with ``build/`` an empty folder, run in one go on
this machine (15 cores, 47 GB) from 03:05 UTC. It built the partition from
its RTL through its two ECO rounds and timing views, the top from its RTL
through its two ECO rounds on those views, and ran the sign-off command on
both levels with ``--record`` and the project's checks on the final
netlists. It is the first run of the flow as committed from end to end:
R7 to R9 were built stage by stage in one build folder, and R9's final
database was its first ECO round's.

The flow of e2f36d7 is that of 90eed92 (the README differs): timing views
without a driving cell on either clock port, top ``clk_ring`` delay
buffers one per group of a leaf's pins within 20 um, the second top ECO
round without clock edits (5f6f999), and ECO routes that retry after
DRT-1231 with the named cell's nets unrouted.

Partition, run R10
------------------

Stage times (8 threads)::

    synth 64 s, floorplan 54 s, global_place 108 s, place 49 s,
    placed_timing 42 s, cts 71 s, cts_timing 110 s, route 2048 s, gds 101 s,
    eco 1387 s, eco2 1414 s, final 293 s, views 75 s

The ECO rounds, as the flow printed them (both corners, ps)::

    before   setup WNS   -14.2 TNS     -14.6  hold WNS   -7.8 TNS   -138.3  slew misses 112
    repaired setup WNS    51.0 TNS       0.0  hold WNS    8.0 TNS      0.0  slew misses 14 (new nets without parasitics)
    7 clock split buffers taken out, 1 clock gates moved to an earlier leaf, 2 clock buffers for slow clock pins,
    0 hold buffers by hand, 1114 nets routed again (incremental detailed route)
    before   setup WNS    45.8 TNS       0.0  hold WNS  -25.4 TNS    -40.2  slew misses 11
    repaired setup WNS    49.0 TNS       0.0  hold WNS    8.0 TNS      0.0  slew misses 0
    4 output port buffers, 87 nets routed again (incremental detailed route)

The final database has 72,289 standard cells with fill and taps (7.8%
SLVT), 10,306 um2 of cell area by the flow's count. Its sign-off
(``signoff run signoff/ldu_link.toml -j 4 --record``, beside the top's
flow, 881 s)::

    OPEN  goals        3 of 4 items passed
            error aspect_height_to_width: this run measured no figure height_um; it has all_levels_cells, ...
    SIGNOFF OPEN ldu_link (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the locked aspect goal passes. The release run
(``signoff run signoff/ldu_link.toml --release -j 3``, on the same
database, 1,298 s beside the top's flow) ran the same checks, judged the
record against the figures just written (19 of 19 pass) and made the goal
an error::

    ERROR goals        3 of 4 items passed
    SIGNOFF FAIL ldu_link (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ================== ==================
figure (sign-off)                R7                 R10
================================ ================== ==================
setup WNS at SS, func            +50.5 ps           +50.5 ps
hold WNS at FF                   +8.0 ps            +8.0 ps
port skew clk_core SS / TT / FF  44.5 / 37.9 / 34.4 44.5 / 37.9 / 34.4
clock-pin slew at TT             45.7 ps            45.7 ps
static IR VDD / VSS              0.48%              0.43% / 0.48%
DRC, LVS, routing                clean              clean
die                              80.352 x 196.560   80.352 x 196.560
================================ ================== ==================

R10 repeats R7 to the picosecond, as its flow (the partition's part did
not change after commit 828b63a) at a fixed thread count should.

Top, run R11
------------

The top's synthesis ran beside the partition's flow; its stages then ran
on R10's views. Stage times (8 threads)::

    floorplan 88 s, place 329 s, placed_timing 66 s, cts 165 s, cts_timing 236 s,
    route 3261 s (0 violations), gds 497 s, eco 4129 s, eco2 2218 s, final 807 s

The first attempt stopped here. The first ECO round's incremental detailed
route stopped on the same pin as in R9::

    [ERROR DRT-1231] Pin g_link\[6\].u_rx_slice.out_data\[41\]$_DFF_P_/SI does not have access point
    eco: incremental detailed route stopped (DRT-1231); every signal wire removed, full detailed route

The retry on the named cell (commit 90eed92) did not run, because
``detailed_route``'s Tcl error holds only the message code, ``DRT-1231``,
and the script read the pin from it. The run was stopped in the full
reroute. Commit fc1dad5 wraps ``detailed_route`` in the top's ECO so that
its error carries the router's logged line, and ``make signoff`` was
started again in the same clone on fc1dad5. Every stage whose inputs'
content had not changed was kept (the partition whole, the top through
GDS), the partition's sign-off ran again (the same verdict and figures),
and the top's ECO rounds and everything after them ran afresh. The times
above are from the two attempts: through GDS from the first, the ECO
rounds and the final stage from the second.

First ECO round. Extraction of the routed top gave setup -1.6 ps at SS and
hold -6.3 ps at FF (TNS -113.1 ps, 553 pins under the 10 ps margin)::

    eco: clk_ring level 0, top registers up to 58.1 ps before their partitions, 2 leaf nets to delay
    eco: clk_ring level 3, top registers up to 24.5 ps before their partitions, 0 leaf nets to delay
    8 clk_ring pin buffers, 6 clk_ring delay buffers in 3 levels, 8 clock buffers for slow clock pins,
    553 hold buffers by hand, 1155 nets routed again (incremental after 1 retries detailed route)
    repaired setup WNS     5.8 TNS       0.0  hold WNS   26.0 TNS      0.0 (ps, SS)

The retry took the wires off the 5 nets of the named flop and routed
incrementally again; it ended after 64 iterations with 189 router
violations (153 metal spacing, 27 shorts, most on M2 between new hold
cells' nets and their neighbours), against R9's full reroute with 177.

Second ECO round. Its extraction gave setup +7.4 ps at SS and hold +5.4 ps
at FF, with 97 pins under the margin; it added 97 hold cells and made no
clock edits. Its incremental route (194 nets) ended with 0 violations: after it the
router counted none of the first round's 189::

    before   setup WNS   229.6 TNS       0.0  hold WNS    5.4 TNS      0.0 (ps, FF)
    97 hold buffers by hand, 194 nets routed again (incremental detailed route)

The final stage's timing (the flow's own, extracted, propagated clocks)::

    mode     setup WNS   setup TNS  failing  hold WNS
    SS func        4.8         0.0        0      26.1
    FF func      229.5         0.0        0       8.8
    standard cells 262960 (LVT 186978, RVT 72872, SLVT 3110 = 1.2%), area 59769 um2
    clk_core top     8764 pins  latency mean  831.3  min  804.1  max  862.7  spread  58.6  slew max 59.2   (SS)
    clk_ring top      205 pins  latency mean  424.5  min  376.8  max  499.3  spread 122.5  slew max 66.6   (SS)

Hand-off views
--------------

``make handoff`` ran once in the same clean clone, on fc1dad5's final
databases of R10 and R11, beside the top's sign-off (2 OpenROAD threads).
It took 261 s and built all 26 views with no view missing::

    handoff: 26 files, 576.6 MB in build/handoff (logs in build/handoff.logs)
    commit   fc1dad5abae8a362580d7c88dc491dd450cd4ace (clean)

For each level: the GDS (the top's with the partition's merged, 129.1 MB),
the abstract LEF, Liberty at SS, TT and FF, the netlist, the SPEF under
three corner names and the SDC of the four modes. ASAP7 has one set of RC
rules, so the three SPEF files of a level are one extraction (equal
checksums); the manifest says so. The SDC files count port budgets from
the mean clock arrival through the sign-off command's own SDC procedures,
which a reader of the hand-off needs too; the manifest says so, and it is
listed as a weakness in the README.

Sign-off of the top
-------------------

``signoff run signoff/duddon_ldu.toml -j 8 --record`` on R11's final
database, beside the project's checks (3,792 s; DRC alone 3,696 s, on 405
of the die's 2,025 windows)::

    FAIL  slack        72 of 73 items passed
            fail pending/*: nothing fails under the pending row duddon_ldu:slack: remove the row
    OPEN  clocks       40 of 44 items passed
            fail slew/func/TT: 62.465 ps (at most 60), scan_lockup_24_1/CLK; 2 of 9043 pins over
    OPEN  levels       0 of 1 items passed
    OPEN  goals        3 of 4 items passed
            error aspect_width_to_height: this run measured no figure width_um; ...
    SIGNOFF FAIL duddon_ldu (not signed off): 25 passed; failed: slack; open: clocks, levels, goals;
    not applicable: frozen, antenna, rebuilt, faults, record

The only failure is the stale pending row: setup and hold are met in every
mode, so the row was taken out (commit 32762ca), and ``signoff run
--only slack`` was run again on the same database with the new list
(``build/signoff/duddon_ldu.slack``, 256 s)::

    PASS  slack        72 of 72 items passed
    SIGNOFF PARTIAL duddon_ldu (not signed off): 1 passed; not run: ...

DRC, LVS, routing, IR, equivalence, RTL, gate-level simulation,
electrical, bench, mutants and coverage pass.

============================== ================== ==================
figure (sign-off)              R9                 R11
============================== ================== ==================
setup WNS at SS, func          +7.8 ps            +4.8 ps
hold WNS at FF                 -6.9 ps (3)        +8.9 ps
clock-pin slew at TT           74.5 ps (3 pins)   62.5 ps (2 pins)
port skew clk_core SS/TT/FF    26.5 / 21.4 / 20.9 28.9 / 26.2 / 26.0
static IR VDD / VSS            1.37% / 1.27%      1.37% / 1.27%
DRC, LVS, routing              clean              clean
placed cells (top)             48,902             48,998
cell area (um2)                6,819.1            6,825.3
mutants caught, all / control  90% / 95%          90% / 95%
============================== ================== ==================

Hold. The second ECO round, now without clock edits, found every pin
above 0 at FF after the first round's extraction (+5.4 ps) and padded the
97 under its 10 ps margin; sign-off reads +8.9 ps at FF. R9's miss behind
the first round's ``clk_ring`` delay buffers is gone.

Clock-pin slew. Link 6's ``ring_reset_q`` flops, at 74.5 ps in R9, are
under the limit with one buffer per 20 um group. Two pins stay over, the
worst the top's lockup latch ``scan_lockup_24_1``, which takes link 6's
``ring_reset_q[2]`` into the next chain segment and sits on the same
``clk_ring`` leaf. The ECO's slew test at SS runs with no parasitics on
its new nets and did not flag it; the path was not read further.

Checks on the final netlists of R10 and R11
-------------------------------------------

Run by ``make signoff`` beside the top's sign-off (``make -k -j3
CHECK_JOBS=2``), log ``build/logs/checks.log``:

=============================== ============================================
check                           result
=============================== ============================================
``make check-floorplan``        partition pass; top FAIL, 2 misses: its
                                VDD and VSS pins on M9 against a target of
                                M7. The check's target was wrong (the top's
                                supply pins are its M9 mesh, as the sign-off
                                limits name); commit 2b8265d sets M9, and
                                the check run again on R11's placed
                                database passes
``make scan-sim`` (partition)   4 chains of 1,363 flops, every bit as
                                expected at +2 and -2 ns; capture 5,452
                                bits, 0 wrong, 0 unknown
``make scan-sim-top``           32 chains of 1,630 to 1,653 flops through
                                the partitions, shift every bit as expected
                                at +2 and -2 ns; capture 52,283 bits, 0
                                wrong, 256 unknown (frame-bank read data);
                                4,079 s of simulation
``make mbist-sim``              March C- over all 48 macros through the TAP
                                passes (2,400 ``clk_core`` cycles, 256 s);
                                forced read bits in link 5 macro 4 and link
                                2 macro 1 set fail bits 34 and 13 exactly
``make fourstate-sim``          RTL passes; the netlists fail, ``scan_out``
                                unknown (xxxxxxxx) from 100 ns after reset
``make slvt-share``              7.6% of 290,430 standard cells (limit 32%)
``make flat-timing``            FAIL, 3 failures: setup -2.6 ps at SS in
                                func, capture and mbist; hold +2.8 ps at
                                FF; skew across levels between registers
                                60.0 ps (``clk_core``) and 86.7 ps
                                (``clk_ring``) at SS, 57.7 and 60.6 ps at
                                FF; 0 nets without parasitics
``make scan-stitch-check``      both levels pass (32 top chains through the
                                partitions, 46 lockup latches)
=============================== ============================================

Flat setup. The -2.6 ps is a top input port, ``fab_tx_data[1162]`` into
``g_link[4].u_tx_slice.out_data[138]``, through two HB4xp67 hold cells
(220 ps). The flat session counts the port's 500 ps budget from a clock
arrival of 838.8 ps, its reference register chosen among both levels'
registers, where the top's own sign-off counts from the top's (776.3 ps
mean arrival at SS), and meets the path. The two hold cells are the
boundary padding that the partition's own ``-min 0`` budgets cause at both
levels, which is still open.

``make signoff`` itself exited 1: the top's verdict was FAIL, and the
checks exited 2 on ``check-floorplan`` (before its fix), ``fourstate-sim``
and ``flat-timing``.

Left open
---------

* Clock-pin slew on 2 top pins (62.5 ps at TT).
* Flat setup -2.6 ps on one top input port; the partition's port budgets
  from the top's flat timing, so that boundary paths are padded once.
* The locked aspect goals, levels and four-state ``scan_out``, as before.
* ``signoff run --release`` on the top was not run; Release 1.0 is not
  marked.
