Run R21: make signoff of cf1394e, stopped in the partition's slew pass
======================================================================

R21 is ``make signoff`` on a clean clone of commit cf1394e with ``build/``
an empty folder, started at 13:44:50 UTC on 2026-12-26, 8 threads a
stage. It was to be the run of Release 1.1, with R22 as its top. It
stopped in the partition's first slew pass, and no top stage ran.

Partition stages::

    synth 70 s, floorplan 52 s, global_place 147 s, place 49 s, placed_timing 41 s,
    cts 75 s, cts_timing 133 s, route 2409 s, gds 90 s, eco 2212 s

The first ECO round now reads the SDC after the extraction, as sign-off
does. Its port budgets then count from sign-off's reference register, and
the round saw 12 ps of hold to mend where R20's round, on the other
register, saw none (``eco.txt``)::

    before   setup WNS    16.4 TNS       0.0  hold WNS  -12.1 TNS    -12.7 (ps, both corners)  slew misses 109  cap misses 0
    repaired setup WNS    50.9 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 16  cap misses 0 (new nets without parasitics)
    12 clock split buffers taken out, 3 clock gates moved to an earlier leaf, 12 registers moved to a nearer leaf, 0 clock buffers for slow clock pins, 0 hold buffers by hand, 398 nets routed again (incremental, 4692 nets for pins across a worker edge detailed route)

The second round (15:13 to 15:39 UTC) ended as before with pins over the
limit on its own route (``eco2.txt``)::

    before   setup WNS    24.8 TNS       0.0  hold WNS   -7.1 TNS    -11.6 (ps, both corners)  slew misses 9  cap misses 0
    repaired setup WNS    24.8 TNS       0.0  hold WNS    8.1 TNS      0.0 (ps, both corners)  slew misses 5  cap misses 0 (new nets without parasitics)
    4 output port buffers, 544 nets routed again (incremental, 4317 nets for pins across a worker edge detailed route)

On its extraction, six pins stood over the pass's 304 ps threshold, the
worst at 439.9 ps (a judging pass on the same database, run apart)::

    u_tx_framer.taken_word[249]$_DFF_P_/D             439.9 ps
    wire12404/A                                       437.0 ps
    wire12391/A                                       370.2 ps
    _31299_/A2                                        343.0 ps
    _30626_/A2                                        341.6 ps
    wire12390/A                                       309.0 ps

The slew pass stopped at once, with ``invalid command name "NULL"``. It
looked its cells up in the layout database by the timing database's
names, and the register ``u_tx_framer.taken_word[249]`` is named with
escaped brackets there. Trials T10 and T11 had met only nets without
brackets. Commit 407bd27 takes pins and cells through the timing
database's objects and its map to the layout database, gives a net driven
by a port a repeater, and lists a net it cannot repair for the judging
pass instead of stopping the stage.

After the partition's stage failed, ``make signoff`` went on as written:
the top's ``make final-top`` asked for the partition's stages again, and
the second round ran a second time (15:40 to 16:07 UTC) to the same stop.
The partition's sign-off run beside it (SIGNOFF FAIL, 5 passed) and the
top's sign-off and checks then failed on missing files, and the run ended
with an error at 16:14 UTC. ``make signoff`` does not stop the top's part
when the partition's part fails, which cost the 27 minutes of the repeated
round; that is listed in the README's known weaknesses.

R21's build is kept apart. The run of Release 1.1 begins again on
407bd27 as R23 (partition) and R24 (top).
