The partition's first ECO round with registers moved to a nearer sibling leaf (run R18)
=====================================================================================

R18 is ``make -j1 final-link views-link`` on commit 6d93fd8 (the first ECO
round of 13044d6) in the main checkout, 8 threads a stage, from 07:46 UTC
on 2026-12-26, on the stages of run R17 through GDS (their inputs' content
unchanged, so they were kept), followed by a sign-off run apart
(``signoff run signoff/ldu_link.toml -j 12 --out build/signoff/ldu_link.r18``,
no ``--record``). Only the ECO rounds, the final stage and the views ran
again. No top was built on it.

Stages
------

::

    synth .. gds: inputs unchanged (R17's)
    eco 2602 s, eco2 2410 s, final 336 s, views 78 s

First round (``build/ldu_link/out/eco.txt``)::

    before   setup WNS    16.4 TNS       0.0  hold WNS    1.0 TNS      0.0 (ps, both corners)  slew misses 109  cap misses 0
    repaired setup WNS    11.1 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 16  cap misses 0 (new nets without parasitics)
    7 clock split buffers taken out, 3 clock gates moved to an earlier leaf, 5 registers moved to a nearer leaf,
    2 clock buffers for slow clock pins, 0 hold buffers by hand, 1139 nets routed again
    (incremental, 4692 nets for pins across a worker edge detailed route)

Second round (``eco2.txt``)::

    before   setup WNS   -27.9 TNS    -246.7  hold WNS  -22.3 TNS   -131.6 (ps, both corners)  slew misses 32  cap misses 2
    repaired setup WNS    19.6 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 1  cap misses 0 (new nets without parasitics)
    4 output port buffers, 170 nets routed again (incremental, 4366 nets for pins across a worker edge detailed route)

Both incremental routes ended with 0 violations. The flow's final report::

    clock tree of final.odb at TT (ps)
    clk_core  5325 pins  latency mean 252.8  min 219.4  max 300.4  spread  81.0  slew max 59.7 at u_tx_framer.lane_tx_data[146]$_DFF_P_/CLK
    SS: func 17.9 ps setup, 26.2 ps hold; FF: func 252.5 ps setup, 7.2 ps hold

The routed netlist holds 1,118 delay cells (HB*), the final one 1,602.

Sign-off
--------

``SIGNOFF FAIL ldu_link (not signed off): 25 passed; failed: electrical,
record; open: clocks, goals``. Figures: setup +17.9 ps at SS, hold +7.2 ps
at FF, clock-pin slew 59.697 ps at TT (limit 60: passes), cell area
4,466.9 um2, wire 326,812 um, power 62.2 mW, static IR 0.473%, 27,811
placed cells.

* **clocks** (open on the partition's clocks row): ``port_skew/func/SS/clk_core:
  0.053298 ns (at most 0.05), u_tx_framer.g_entry[0].entry[144]$_DFF_P_/CLK
  at 0.3567, mean 0.3034; 16 of 3216 port registers over``, alike in
  capture and mbist. The clock-pin slew of R16 and R17 (197.5 and
  224.6 ps) is gone.
* **electrical**: ``slew/func/SS: 1 pins over; worst _31299_/A2 0.3201 ns
  (at most 0.32)``, alike in the other three modes.
* **record**: cell area, setup slack and wire length against R14's row in
  ``runs/signoff.csv`` (4,699.5 um2, +50.5 ps, 316,760 um).
* **goals**: the locked aspect goal (pending row).

Cause of the port skew
----------------------

The 16 registers over are all on ``clknet_leaf_2`` of ``g_entry[0]``'s
gated clock. Read from the final database with its extraction at SS
(OpenSTA, flow SDC), their path::

    u_tx_framer.g_entry[0].u_gate_entry.u_icg   (42.9, 104.0)  CLK 151.6  GCLK 182.0
    clkbuf_0_...g_entry[0]...                   (42.3, 106.4)  in 182.6   out 218.2
    clkbuf_1_1__f_...g_entry[0]...              (32.3, 123.1)  in 226.8   out 261.7
    clkbuf_split_7_010898                       (31.3, 111.2)  in 291.2   out 333.9   input slew 96.7 ps
    clkbuf_leaf_2_...g_entry[0]...              (31.6,  98.0)  in 348.8   out 382.7   16 registers at 383.5 to 385.3

while ``clkbuf_leaf_9`` hangs on ``clkbuf_1_1__f`` itself and its
registers arrive at 305 ps. The clock tree stage (``cts_post.tcl``) split
the branch below ``clkbuf_1_1__f`` in two, each half behind a split buffer
(``clkbuf_split_7_010898`` and ``clkbuf_split_7_110899``). The first round
took out ``clkbuf_split_7_110899``, whose registers ran 42 ps behind the
mean, and put its leaves back on ``clkbuf_1_1__f``'s net; its partner
stayed, one buffer level deeper than the leaves now beside it, and with
the heavier net above it its input edge slowed to 96.7 ps. Four more
splits lost their partner the same way (7 taken out, of 6 pairs).

Fix (commit 9171427): a split buffer that the round takes out takes the
other split buffer on the same input net with it.

Cause of the slew miss
----------------------

``_31299_/A2`` is the only load of ``net12340``, driven by the repeater
``wire12348`` (BUFx2, SLVT) at (39.9, 142.0) um; the load is at
(39.8, 102.9) um, 39 um below, but the net's extracted wire is 34.7 fF,
several times what 39 um takes on M3 or M5: the route runs a detour. Both
ends lie in the channel between the transmit framer's entries and the
frame banks' pins (x 35 to 46 um), the most crowded part of the partition,
where the clock leaves that the rounds route again also detour (trial T7
in *Registers far from their clock leaf (trial T5)*). Each round routes
again the 4,400 to 4,700 nets with a wire end in a router worker without
the pin's access point (the rounds' DRT-1231 workaround), after the
round's repair was judged; this net's slew, 0.1 ps over, comes from such a
route. Not fixed here; run R19 shows whether it recurs.

What R18 settles
----------------

The move to a nearer sibling leaf (13044d6) closes the clock-pin slew of
R16 and R17 at sign-off: 59.7 ps against 60, by 0.3 ps, on one of the
pins that the round's remaining buffer for slow pins drives. The port
skew and one data slew, 3.3 ps and 0.1 ps over, remain. R18 is not a
sign-off candidate; its databases are kept outside the build folder for
reference.
