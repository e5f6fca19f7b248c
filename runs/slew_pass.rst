Slew pass after the partition's second ECO round (trials T10 and T11)
=====================================================================

Run R20 missed two data slews at SS, 376.0 ps at ``wire12390/A`` and
371.6 ps at ``_31443_/A2``, against the kit's 320 ps. Both nets were new
in the first ECO round: repeaters from its ``repair_design`` whose nets
its route laid with a detour through the channel between the transmit
framer's entries and the frame banks' pins. The second round saw both
pins over the limit on the first round's extraction (365.3 and 372.7 ps)
and ran ``repair_design`` on them, but the repair judges a net it rebuffers
on its own estimate (``EST-0027``, no estimated parasitics), which sees a
straight 40 um wire, so it left both and reported "slew misses 2" before
its own route.

A stronger driver does not help there. On R20's final database,
``wire12341`` (``BUFx2_ASAP7_75t_SL``) drives 35.6 fF of wire to
``_31443_/A2`` at (37, 101) from (37, 140); with the extraction held::

    driver                slew at driver  slew at _31443_/A2
    BUFx2_ASAP7_75t_SL        203.5 ps         371.6 ps
    BUFx3_ASAP7_75t_SL        132.1            333.6
    BUFx4f_ASAP7_75t_SL        92.0            316.6
    BUFx6f_ASAP7_75t_SL        44.6            300.7

The wire itself is the slow part (112.7 ps of wire delay on the path).

Fix (``flow/eco_slew.tcl``, commit cf1394e)
-------------------------------------------

After the second round's route, its database is extracted again and each
pin over 304 ps at either corner (5% under the limit) is repaired on that
extraction: the net's driver is swapped for the smallest cell of the same
function that brings every pin of the net and the driver's inputs to
240 ps (25% under the limit), and where none does, a ``BUFx4f`` repeater
goes halfway between the driver and the pins over the threshold. Only the
changed nets are routed again; the worker-edge search of
``flow/eco_route.tcl`` clears its nets only if the router stops twice on a
pin without an access point. The pass repeats on its own extraction up to
three times, and a fourth pass only judges and lists what is left in
``eco2.txt``. It exits with nothing written when no pin is over the
threshold.

The two margins have separate reasons. The selection threshold covers
small changes from the pass's own route; the flow's extraction of R20 gave
sign-off's slews to the tenth of a picosecond, so no margin is needed for
a difference in extraction. The repair target leaves room for the repaired
net to come back from its new route as long again as R20's detours, which
laid 36 fF on a 40 um span.

Ports carry no slew limit at sign-off, since the SDC sets no
``max_transition``. The pass selects pins through a design-wide limit,
which would apply to ports as well, so ports are left out.

Trial T10: one pass on R20's second-round database
--------------------------------------------------

The pass on R20's second-round database with R20's final extraction
(``flow/eco_slew.tcl`` as committed but the report line, 4 threads, from
13:05 UTC on 2026-12-26) found exactly the two pins over 304 ps. No
driver reached 240 ps, so each net got a repeater. Four nets were routed
again; the router ran its full iterations over the partition (27 minutes
at 4 threads) and ended with 0 violations, without stopping on a pin. The
session then stopped in its report line on a script edited while it ran
(OpenROAD reads its script as it runs), after the database was written.

The pass's judging session on the new extraction::

    slew pass on slew1.odb (setup WNS 10.6 ps, hold WNS 7.4 ps, 0 pins over the 320 ps limit): no pin over 304 ps at either corner

======================  ===========  ===========  ==================
pin                     R20 (ps)     T10 (ps)     net wire (fF)
======================  ===========  ===========  ==================
``wire12390/A``         376.0        25.9         39 -> 5.1
``_31443_/A2``          371.6        26.3         35.6 -> 5.4 + 5.7
======================  ===========  ===========  ==================

The worst path through ``_31443_/A2`` went from +61.9 to +202.1 ps of
setup slack. ``insert_buffer`` appends a number to the cell and net names
it is given (``eco_slew_buf_012878``), which the pass's report line does
not show.

Trial T11: the second round and its passes on R20's first-round database
------------------------------------------------------------------------

T11 runs the second round as ``mk/flow.mk`` has it at cf1394e, with the
same commands in a script of its own, on R20's first-round database and
its extraction (6 threads, from 13:05 UTC, beside T10). The round gave
R20's figures to the tenth of a picosecond, and the passes ended after
one repair (``eco2.txt``)::

    repaired setup WNS    18.0 TNS       0.0  hold WNS    8.1 TNS      0.0 (ps, both corners)  slew misses 2  cap misses 0 (new nets without parasitics)
    4 output port buffers, 115 nets routed again (incremental, 4337 nets for pins across a worker edge detailed route)
    slew pass on repair.odb (setup WNS 11.6 ps, hold WNS 7.4 ps, 2 pins over the 320 ps limit): 2 pins over 304 ps on 2 nets, 0 drivers resized, 2 repeaters, 4 nets routed again (incremental, 0 nets for pins across a worker edge detailed route)
      wire12390/A                                       376.0 ps
      _31443_/A2                                        371.6 ps
    slew pass on slew1.odb (setup WNS 10.6 ps, hold WNS 7.4 ps, 0 pins over the 320 ps limit): no pin over 304 ps at either corner

The round took 41 minutes, the repairing pass 23 (most of it the
router's iterations over the whole partition) and the judging pass under
one. The first pass's setup and hold figures are on the extraction after
the round's route, so the round's own route cost 6.4 ps of setup and
0.7 ps of hold against its estimate. The partition's first full run with
the pass is R21.

Trials T12 and T13: the mended pass on R21's second-round database
------------------------------------------------------------------

Run R21 (``runs/signoff_r21.rst``) stopped in its first pass on
``u_tx_framer.taken_word[249]$_DFF_P_/D``, since the pass looked cells up
in the layout database by the timing database's names and the layout
database escapes brackets. Commit 407bd27 takes every pin and cell through
the timing database's objects and its map to the layout database. T12 ran
that fix on R21's second-round database and its extraction; it was
stopped by hand in its detailed route, after the script was edited under
it, once it had got past the net that stopped R21. T13 ran 407bd27's
pass from a copy of the scripts on the same input (8 threads, from
16:32 UTC), with this report::

    slew pass on repair.odb (setup WNS 26.9 ps, hold WNS 7.4 ps, 5 pins over the 320 ps limit): 6 pins over 304 ps on 5 nets, 2 drivers resized, 3 repeaters, 0 not repaired, 10 nets routed again (incremental, 0 nets for pins across a worker edge detailed route)
      u_tx_framer.taken_word[249]$_DFF_P_/D             439.9 ps
      wire12404/A                                       437.0 ps
      wire12391/A                                       370.2 ps
      _31299_/A2                                        343.0 ps
      _30626_/A2                                        341.6 ps
      wire12390/A                                       309.0 ps
      net net5881: driver input5883 BUFx2_ASAP7_75t_L, worst slew 439.9 ps, no driver meets 240 ps: repeater eco_slew_buf_012765 at (41.7, 138.9) um for 2 loads
      net net10828: driver place10836 BUFx2_ASAP7_75t_L, worst slew 370.2 ps, no driver meets 240 ps: repeater eco_slew_buf_112766 at (39.2, 123.1) um for 1 loads
      net net12338: driver wire12346 BUFx2_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, worst slew 343.0 -> 238.7 ps
      net net12345: driver wire12353 BUFx2_ASAP7_75t_SL, worst slew 341.6 ps, no driver meets 240 ps: repeater eco_slew_buf_212767 at (35.5, 122.5) um for 1 loads
      net net10831: driver place10839 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, worst slew 309.0 -> 239.2 ps
    slew pass on slew1.odb (setup WNS 27.7 ps, hold WNS 7.4 ps, 0 pins over the 320 ps limit): no pin over 304 ps at either corner

The repairing pass took 25 minutes and the judging pass under one. The
router ended with 0 violations. The pass took the smallest cell that
meets 240 ps on the net's present extraction, which for ``wire12346`` is
a ``BUFx24``: every smaller buffer stayed over the target on that
detoured wire, and a repeater would have cost less area. That choice is
left as it is for the run of Release 1.1.
