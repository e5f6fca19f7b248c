The partition's clocks closed by the first ECO round (run R20)
==============================================================

R20 is ``make -j1 final-link views-link`` on commit 79ebe3f in the main
checkout, 8 threads a stage, from 10:29 UTC on 2026-12-26, on the stages
of run R17 through GDS (their inputs' content unchanged, so they were
kept), followed by a sign-off run apart with the figures recorded
(``signoff run signoff/ldu_link.toml -j 12 --record --out
build/signoff/ldu_link.r20``). Only the ECO rounds, the final stage and
the views ran again. No top was built on it, and no ``make signoff`` of
both levels has run on this flow.

Changes against R18 (``runs/signoff_r18.rst``), all in the first ECO round
(``flow/ldu_link/eco.tcl``), each from a read cause
(``runs/clock_sinks.rst``):

* a register far from its leaf buffer moves to the nearest leaf buffer of
  its own tree (the same clock gate or clock port) whose output arrives no
  more than 15 ps outside the span from its leaf's output to its clock
  pin, not only to a sibling (9171427); slow pins left on a net that lost
  a register get no buffer;
* a split buffer taken out takes the other half of its split with it
  (9171427), the cause of R18's port skew;
* the clock nets that the round changes get their global routes before
  the repair's nets (79ebe3f), the cause of the detours of trials T6 and
  T7 and of run R19's first round.

Stages
------

::

    synth .. gds: inputs unchanged (R17's)
    eco 2350 s, eco2 2079 s, final 273 s, views 62 s

First round (``build/ldu_link/out/eco.txt``)::

    before   setup WNS    16.4 TNS       0.0  hold WNS    1.0 TNS      0.0 (ps, both corners)  slew misses 109  cap misses 0
    repaired setup WNS     6.8 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 16  cap misses 0 (new nets without parasitics)
    12 clock split buffers taken out, 3 clock gates moved to an earlier leaf, 12 registers moved to a nearer leaf,
    0 clock buffers for slow clock pins, 0 hold buffers by hand, 1072 nets routed again
    (incremental, 4690 nets for pins across a worker edge detailed route)

Second round (``eco2.txt``)::

    before   setup WNS   -31.1 TNS    -291.2  hold WNS   -6.6 TNS     -6.6 (ps, both corners)  slew misses 16  cap misses 1
    repaired setup WNS    18.0 TNS       0.0  hold WNS    8.1 TNS      0.0 (ps, both corners)  slew misses 2  cap misses 0 (new nets without parasitics)
    4 output port buffers, 115 nets routed again (incremental, 4337 nets for pins across a worker edge detailed route)

Both incremental routes ended with 0 violations. The first round's
database holds ``entry[207]``'s leaf in 43 um of wire, as in trial T9.
The flow's final report::

    clock tree of final.odb at TT (ps)
    clk_core  5325 pins  latency mean 251.2  min 223.7  max 288.0  spread  64.3  slew max 43.8 at u_tx_framer.lane_tx_data[149]$_DFF_P_/CLK
    SS: func 9.7 ps setup, 27.3 ps hold; FF: func 259.1 ps setup, 7.4 ps hold

The routed netlist holds 1,118 delay cells (HB*), the final one 1,554.

Sign-off
--------

``SIGNOFF FAIL ldu_link (not signed off): 25 passed; failed: clocks,
electrical; open: goals``, with the pending list of 2ea0958.

* **clocks**: every item passes; the check fails only on the pending row
  ``ldu_link:clocks`` of R16 and R17 (*nothing fails under the pending row
  ldu_link:clocks: remove the row*), which is removed with this record.
  Clock-pin slew 43.8 ps at TT (R18: 59.7, R17: 224.6); ``clk_core`` port
  skew in func 32.0 / 26.1 / 24.1 ps at SS / TT / FF (R18: 53.3 ps at SS),
  0 of 3,216 port registers over; the run's port skew figure, the worst
  over the modes, is 44.0 ps.
* **electrical**: ``slew/func/SS: 2 pins over; worst wire12390/A 0.376 ns
  (at most 0.32), _31443_/A2 0.3716 ns``; ``slew/func/TT: 1 pins over;
  worst _31443_/A2 0.3345 ns``; alike in shift, capture and mbist.
* **goals**: the locked aspect goal (pending row).
* **record**: not compared; the 17 figures of this run were written to
  ``runs/signoff.csv`` in place of R14's.

A second whole run on the same build with the pending list of b11c744
(clocks row removed, the slew row added), without ``--record``
(``signoff run signoff/ldu_link.toml -j 6 --out build/signoff/ldu_link.r20b``,
from 12:06 UTC), gave ``SIGNOFF OPEN ldu_link (not signed off): 27 passed;
open: electrical, goals``; its record check passed against the figures
that the first run wrote.

Figures: setup +9.7 ps at SS, hold +7.4 ps at FF, cell area 4,459.8 um2,
wire 325,451 um, power 62.1 mW, static IR 0.473%, 27,751 placed cells,
``clk_core`` mean arrival 301.7 / 233.8 / 196.0 ps at SS / TT / FF.

Cause of the slew misses
------------------------

Read from the final database with its extraction at SS (OpenSTA, flow
SDC)::

    net10831  place10839 (BUFx2, 43.6, 143.4) -> wire12390/A (43.6, 102.9)   wire 38.9 fF   slew 376.0 ps
    net12333  wire12341  (BUFx2, 36.9, 140.1) -> _31443_/A2  (36.9, 101.2)   wire 35.6 fF   slew 371.6 ps

Each is a two-pin net 40 um tall whose wire holds several times what a
straight route takes, in the channel between the transmit framer's
entries and the frame banks' pins (x 35 to 46 um), like R18's single miss
(``net12340``, 34.7 fF, 320.1 ps). Both come from the second round's
route, which also lays again the 4,337 nets with a wire end in a router
worker without the pin's access point; the round judged slew before that
route, on the first round's extraction. The item is listed in
``signoff/pending`` (``ldu_link:electrical:slew/*``) with these figures.
What would close it, not tried here: a repair of slew on the second
round's own extraction (a third round, or the second round's clock-free
order of 79ebe3f for the nets it repairs), or more room in that channel at
the floorplan.

Layout picture
--------------

``runs/img/ldu_link_r20.png`` is R20's final GDS drawn by
``scripts/layout_picture.py`` with the arguments of ``make picture-link``
(``--tile 1 --turn --straps 5 6``), written to ``runs/img/`` so that the
README's picture of Release 1.0's partition stays as it is. The densest
wiring (cyan) lies over the framer's entries beside the frame banks.
