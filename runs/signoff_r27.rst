Runs R27 and R28: make signoff of 8330947
=========================================

R27 (the partition) and R28 (the top) lay out and sign off main's design
after Release 1.1: the credit room rule in the partition's RTL and one
50 um bump array at the top (*Elastic overrun under fabric stalls: the
credit room rule*, *Trial T17: static IR of the top on one 50 um bump
array*). They run on a clean clone with ``build/`` an empty folder, 8
threads a partition stage and 11 a top stage after synthesis, with the
locked limits linked beside the clone.

============ ===================== ==================================================
part         start (UTC)           what it built
============ ===================== ==================================================
1            2026-12-27 22:15:17   ``make final-link views-link`` at 5458ebe: the
                                   partition from synthesis to its views
2            2026-12-28 01:55:28   ``make signoff`` at 8330947 on the same clone and
                                   build, which changes no input of a partition
                                   stage: the partition's stages kept, its sign-off
                                   (beside the top), the top from synthesis on
============ ===================== ==================================================

Part 1 ran beside the sign-off command's bench and mutant runs, the
reference model's sweeps and the drop analysis of trial T17 (3 threads
each at most). An earlier start of part 1 at ea375cf (limit 104) was
stopped in its routing when the limit became 96.

Partition, part 1
-----------------

Stages::

    synth 63 s, floorplan 56 s, global_place 131 s, place 57 s, placed_timing 54 s,
    cts 72 s, cts_timing 163 s, route 2743 s, gds 113 s, eco 2743 s, eco2 6536 s,
    final 392 s, views 82 s

Synthesis gives 24,015 standard cells (Release 1.1: 23,928), 5,463 flops
and latches, 12.9% SLVT. Routing ended with 0 violations. The ECO rounds
(``eco.txt``, ``eco2.txt``)::

    before   setup WNS    -0.8 TNS      -0.8  hold WNS  -19.9 TNS   -434.7 (ps, both corners)  slew misses 93  cap misses 0
    repaired setup WNS    40.6 TNS       0.0  hold WNS    8.1 TNS      0.0 (ps, both corners)  slew misses 0  cap misses 0 (new nets without parasitics)
    before   setup WNS    46.8 TNS       0.0  hold WNS  -30.8 TNS   -475.8 (ps, both corners)  slew misses 18  cap misses 2
    repaired setup WNS    46.8 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 9  cap misses 2 (new nets without parasitics)

The second round's hold repair (241 hold buffers against 77 in the first
round; Release 1.1's second round started from hold -7.1 ps) came back
from its route with long nets behind several of its buffers, which drive
the partition's input buffers, and the slew passes that follow mended
their slews with 21 repeaters but not their timing::

    slew pass on repair.odb (setup WNS -304.4 ps, hold WNS -7.9 ps, 40 pins over the 320 ps limit): 41 pins over 304 ps on 19 nets,
      0 drivers resized, 19 repeaters, 0 not repaired, 38 nets routed again
    slew pass on slew1.odb (setup WNS -7.9 ps, hold WNS -7.5 ps, 2 pins over the 320 ps limit): 3 pins over 304 ps on 2 nets,
      0 drivers resized, 2 repeaters, 0 not repaired, 4 nets routed again
    slew pass on slew2.odb (setup WNS -9.5 ps, hold WNS -7.3 ps, 0 pins over the 320 ps limit): no pin over 304 ps at either corner

The final report (``timing_final.txt``) misses on three transmit data bits
alone, from the ports ``fab_tx_data[234]``, ``[235]`` and ``[247]`` into
the transmit framer's entries::

    mode     setup WNS   setup TNS  failing  hold WNS   (ps, final, propagated clocks)
    SS
    func          -7.5       -12.8        2       7.2
    shift        569.5         0.0        0     -13.5
    FF
    func         269.4         0.0        0      -5.5
    shift        669.3         0.0        0     -23.0
    standard cells 72419 (LVT 28560, RVT 38295, SLVT 5564 = 7.7%), area 10474 um2

    setup SS func   fab_tx_data[235] -> u_tx_framer.g_entry[6].entry[235]   -7.5 ps
    hold  FF shift  fab_tx_data[247] -> u_tx_framer.g_entry[0].entry[247]  -23.0 ps
    hold  FF func   fab_tx_data[247] -> u_tx_framer.g_entry[0].entry[247]   -5.5 ps

The three ports sit on the north edge (y about 196 um), and their input
buffers and the framer's entries 110 to 160 um to the south, so the port
nets themselves are long (``fab_tx_data[234]`` 176 um to its input buffer
at y 39.7, ``[247]`` 127 um to y 85.3). On ``[235]`` the second round's
hold buffers legalized far to the west of the path and the slew pass put
repeaters between them: port, hold buffer at (71.2, 185.5), repeater at
(43.2, 164.7), hold buffer at (43.5, 143.1), repeater at (43.5, 115.0),
input buffer at (71.1, 86.1), about 185 um of wire in all (read from
``final.odb``).

So the partition of main's RTL is not closed: its last violations need a
scripted ECO on this routed database (those three ports' nets), which has
not been written. The partition's views and the top (R28) therefore stand
on a partition that will change.

The partition's whole sign-off run of part 2 (``signoff run
signoff/ldu_link.toml -j 4 --record``, beside the top's first stages,
01:56 to 02:14 UTC) fails on these and on port skew::

    FAIL  slack        65 of 72 items passed, 641 s
    FAIL  clocks       23 of 32 items passed, 1094 s
    SIGNOFF FAIL ldu_link (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clk_core`` port skew is 101.4 ps at SS (limit 50), 90.3 at TT and 83.5
at FF in every mode: 4 of 3,226 port registers over, the worst
``u_tx_framer.g_entry[3].entry[218]`` with its clock at 421.2 ps against
the mean of 319.9 ps (Release 1.1: 31.3 / 25.7 / 23.7 ps). These are
transmit framer entries too, so the clock leaves beside the same crowded
channel (x 35 to 46 um) came back late, which the README's weakness on
that channel describes. Every other check passes, the bench, mutants and
coverage among them: static IR 0.503% (VSS), power 62.3 mW, 27,881
placed cells, cell area 4,483.2 um2, 0 router violations, 0 DRC
violations, clock-pin slew 50.0 ps, aspect 2.473.

The top's flow (R28) began beside it on these views and was stopped at
its clock tree when this record landed, since the partition must change.
