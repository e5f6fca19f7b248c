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
2            2026-12-28 01:55:28          ``make signoff`` at 8330947 on the same clone and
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

So the partition of main's RTL is not closed: its last violations need a
scripted ECO on this routed database (those three ports' nets), which has
not been written. The partition's views and the top (R28) therefore stand
on a partition that will change.

PARTITION_SIGNOFF
