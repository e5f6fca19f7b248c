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
