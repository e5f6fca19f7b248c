Registers far from their clock leaf (trial T5)
==============================================

T5 is the partition's first ECO round of commit 13044d6 run once on run
R17's routed database (``build/ldu_link/out/routed.odb`` and its SPEF),
an OpenROAD session apart at 14 threads with the environment of the flow's
ECO stage, writing to a folder outside the build's stages, from 06:05 UTC
on 2026-12-26. The round's extraction (``flow/eco_extract.tcl``) and the
flow's clock report (``flow/ldu_link/clock_report.tcl``) at TT and SS
followed. The second round, the final stage and the sign-off command were
not run on it, so T5 is not a sign-off figure.

Change
------

R17's clock misses sit on one leaf of ``g_entry[2]``'s gated clock
(*The partition's ECO rounds routed incrementally: the cause of DRT-1231
(run R17)*, section *What R17 settles about the clock miss*). The first
round now moves a register with a slow clock pin (over 55 ps) that lies
more than 10 um from its leaf buffer onto the nearest sibling leaf buffer
(another leaf buffer on the same net above) at most half as far, and only
what is left gets the round's buffer for slow pins.

Result
------

::

    eco: g_lane[3].u_lane_rx.control_resync$_SDFF_PN0_/CLK moved from clknet_leaf_62_clk_core_regs (34.0 um away) to clknet_leaf_74_clk_core_regs (14.7 um away)
    eco: u_tx_framer.g_entry[0].entry[205]$_DFF_P_/CLK moved from clknet_leaf_9_u_tx_framer.g_entry\[0\].u_gate_entry.clk_gated (36.4 um away) to clknet_leaf_8_u_tx_framer.g_entry\[0\].u_gate_entry.clk_gated (6.3 um away)
    eco: u_tx_framer.g_entry[2].entry[205]$_DFF_P_/CLK moved from clknet_leaf_9_u_tx_framer.g_entry\[2\].u_gate_entry.clk_gated (34.5 um away) to clknet_leaf_8_u_tx_framer.g_entry\[2\].u_gate_entry.clk_gated (7.9 um away)
    eco: u_tx_framer.lane_tx_data[111]$_DFF_P_/CLK moved from clknet_leaf_62_clk_core_regs (36.0 um away) to clknet_leaf_74_clk_core_regs (16.0 um away)
    eco: u_tx_framer.lane_tx_data[174]$_DFF_P_/CLK moved from clknet_leaf_62_clk_core_regs (36.6 um away) to clknet_leaf_74_clk_core_regs (17.0 um away)
    eco: 5 registers with a slow clock pin moved to a nearer sibling leaf
    eco: 2 clock buffers for slow clock pins
    7 clock split buffers taken out, 3 clock gates moved to an earlier leaf, 5 registers moved to a nearer leaf,
    2 clock buffers for slow clock pins, 0 hold buffers by hand, 1139 nets routed again
    (incremental, 4692 nets for pins across a worker edge detailed route)

The round's incremental route ended with 0 violations. Its clock report::

    clock tree of 6_1_fill.odb at TT (ps)
    clk_core  5325 pins  latency mean 252.5  min 219.7  max 301.0  spread  81.4  slew max 60.3 at u_tx_framer.lane_tx_data[147]$_DFF_P_/CLK
    clock tree of 6_1_fill.odb at SS (ps)
    clk_core  5325 pins  latency mean 326.4  min 288.2  max 385.9  spread  97.7  slew max 67.8 at u_tx_framer.lane_tx_data[147]$_DFF_P_/CLK

against R17's final database at TT: latency max 346.4 ps, spread 130.9 ps,
slew max 224.6 ps. The worst pin is now 0.3 ps over the limit of 60 ps.

What is left
------------

``lane_tx_data[147]`` hangs with four neighbours at y 99 to 104 um and
``sticky[1]`` and ``sticky[3]`` at y 155 um on one BUFx12f
(``eco_clkbuf_012318`` at (34.0, 118.5) um), which is this round's own
buffer for slow pins: the slow pins of leaf 46 of ``clk_core_regs`` (at
(33.6, 117.2) um) lie in two groups 55 um apart, and the round puts one
buffer at their mean location, 15 to 37 um from each group. The move did
not take them: it found no sibling leaf buffer at most half as far for
any of them. The round's buffer for slow pins should serve each group of nearby
pins with a buffer of its own; leaves this long also point at the clock
tree stage's sink clusters, whose diameter is not bounded. Neither is
changed here. The port skew of ``clk_core`` was not measured on T5 (the
sign-off command's figure).

Trial T6: one buffer a group of slow pins
-----------------------------------------

T6 is T5 again with commit 4d2c08d, whose first round puts the slow clock
pins of one net in groups of pins within 15 um and gives each group a
buffer of its own, run the same way from 06:44 UTC::

    eco: 5 registers with a slow clock pin moved to a nearer sibling leaf
    eco: eco_clkbuf_0 for 2 slow clock pins of clknet_leaf_46_clk_core_regs at (23.6, 155.5) um
    eco: eco_clkbuf_1 for 5 slow clock pins of clknet_leaf_46_clk_core_regs at (38.2, 102.1) um
    eco: eco_clkbuf_2 for 1 slow clock pins of clknet_leaf_62_clk_core_regs at (57.2, 48.2) um

The round's route ended with 0 violations. Its clock report::

    clock tree of 6_1_fill.odb at TT (ps)
    clk_core  5325 pins  latency mean 252.1  min 218.3  max 317.9  spread  99.6  slew max 147.7 at u_tx_framer.g_entry[2].entry[207]$_DFF_P_/CLK
    clock tree of 6_1_fill.odb at SS (ps)
    clk_core  5325 pins  latency mean 325.9  min 286.7  max 390.0  spread 103.3  slew max 153.0 at u_tx_framer.g_entry[2].entry[207]$_DFF_P_/CLK

The groups took the worst pin of T5 off the list, but ``entry[207]``, on
the leaf of ``g_entry[2]`` that both trials shortened by moving
``entry[205]``, rose from within 60.3 ps (T5) to 147.7 ps. The two trials
differ only in the buffers of leaf 46 and leaf 62; the route of
``entry[207]``'s leaf in T6 was not read, so the cause is not known, and
the leaf's slew evidently depends on how the incremental route lays that
net. The change is reverted (2003337); the first round stays as T5 ran it.

The route of ``entry[207]``'s leaf in T6, read afterwards
----------------------------------------------------------

The wire of ``clknet_leaf_9`` of ``g_entry[2]``'s gated clock, summed by
layer from each database's wire (``odb`` wire decoder), and its extracted
wire capacitance at TT::

    R17 routed (before the rounds)  M2  4.0  M3 46.1  M4 42.5  M5  1.4          um
    T5 first round                  M2  8.7  M3 17.9  M4 11.6  M5 15.0          um, 11.5 fF
    T6 first round                  M2 48.2  M3 42.6  M4 17.4  M5 13.3  M6 5.0 um, 24.5 fF

Both rounds moved ``entry[205]`` off this leaf, so both routed it again
from new global routing guides; its pins (x 35 to 38 um, y 115 to 147 um)
did not change between them. T6's guides ran west to x = 5 um and back,
and the wire followed them, 48 um of it on M2 with 64 vias to M3. The
leaf lies in the channel between the transmit framer's entries and the
frame banks, whose pins line their left edge at x = 46 um; the leaf's
route in the flow's own routing stage turned west to x = 20 um as well.
So T6's slew came from the incremental global route of a clock net in that
channel, not from the groups of slow pins, and which way that route goes
depends on the round's other edits.

Trial T7: a leaf of the same tree, and split pairs
--------------------------------------------------

T7 is T5 again with the first round of the working tree that became
commit 9171427, without its split-pair rule, at 6 threads, from 08:13
UTC. A far register may move to any leaf buffer of its own tree (below the
same clock gate or clock port), not only a sibling, if that leaf's output
arrives no more than 15 ps outside the span from its own leaf's output to
its clock pin and it lies at most half as far. Slow pins left on a net
that lost a register get no buffer. Two earlier forms were stopped after
their first minutes, from their logs: comparing with the own leaf's output
alone (10 ps) did not take ``sticky[1]`` and ``sticky[3]``, whose far wire
made their pins 24 ps later than their leaf's output; comparing with the
clock pin alone (15 ps) did not take ``entry[205]``, whose sibling leaf's
output lay 18 to 20 ps before its clock pin, for the same reason. The
round::

    eco: sticky[1]$_SDFF_PN0_/CLK moved from clknet_leaf_46_clk_core_regs (48.9 um away) to clknet_leaf_39_clk_core_regs (4.5 um away; buffer outputs 312.9 and 347.8 ps, clock pin 337.1 ps)
    eco: sticky[3]$_SDFF_PN0_/CLK moved from clknet_leaf_46_clk_core_regs (48.8 um away) to clknet_leaf_39_clk_core_regs (4.6 um away; buffer outputs 312.9 and 347.8 ps, clock pin 337.2 ps)
    eco: u_tx_framer.lane_tx_data[129]$_DFF_P_/CLK moved from clknet_leaf_46_clk_core_regs (22.0 um away) to clknet_leaf_30_clk_core_regs (5.3 um away; buffer outputs 312.9 and 311.5 ps, clock pin 326.9 ps)
    ...
    eco: 12 registers with a slow clock pin moved to a nearer leaf of their tree
    eco: 1 slow clock pins left on clknet_leaf_46_clk_core_regs, which lost a register above
    eco: 0 clock buffers for slow clock pins

Its route ended with 0 violations. Its clock report::

    clock tree of 6_1_fill.odb at TT (ps)
    clk_core  5325 pins  latency mean 252.3  min 216.5  max 318.3  spread 101.8  slew max 188.1 at u_tx_framer.g_entry[2].entry[207]$_DFF_P_/CLK

The leaf that T5 left slow is gone, but ``entry[207]``'s leaf took a detour
again: 143 um of wire (M2 37.9, M3 46.3, M4 35.3, M5 15.1, M6 8.7), its
guides west to x = 5 um, as in T6. Run R18 (``runs/signoff_r18.rst``) then
showed that the first round's split removal leaves the other half of a
split one level deeper, and 9171427 takes split pairs out whole. Run R19
takes both changes through make.

Trial T8: the tree builder's sink clusters bounded
--------------------------------------------------

The long leaves come from the clock tree stage: in R17's tree ten leaves
had a sink more than 30 um from their buffer (up to 48.9 um), under the
tree builder's own choice of clusters (size 10 to 30, diameter 50). T8
built the tree again in a second checkout (``make cts-link``, 6 threads,
its stages from synthesis since the checkout's path keys them) with
``-sink_clustering_max_diameter`` in ``CTS_ARGS``, and read the leaves of
``cts.odb`` and the stage's clock report at TT (estimated parasitics)::

    setting               leaves  farthest sink  clock-pin slew  clk_core spread  SS hold
    R17 (automatic)         339      48.9 um        34.9 ps         43.9 ps      11.8 ps
    diameter 25             204      36.6 um        35.6 ps         47.1 ps      --
    diameter 12             360      18.7 um        51.3 ps         60.3 ps      10.9 ps
    diameter 12, size 20    398      18.4 um        65.4 ps         57.7 ps       9.6 ps

(The farthest sink leaves out two leaves of the SRAMs' clock, 45 um, which
the stage hangs on the register tree later.) A bound of 25 takes clusters
of 30 sinks up to 55 um across, since the builder then tries only sizes.
With 12 no sink lies far from its leaf, but sinks that fit no cluster hang
alone on the trunk nets above the leaves: ``g_entry[4].entry[56]`` on a
net of 13 leaf buffers across 50 um, at 65.4 ps, and
``lane_tx_data[149]`` at 180.7 ps, 42 ps before the mean, which the port
skew window (50 ps) would not hold. The setting is not taken; the tree
stays as the builder chooses it, and the first ECO round deals with far
sinks.

Run R19 (stopped) and trial T9: the changed clock nets routed first
-------------------------------------------------------------------

R19 was ``make -j1 final-link views-link`` on commit 9171427 (T7's round
with split pairs taken out whole), 8 threads, from 09:34 UTC on R17's
stages through GDS. Its first round (2541 s) took out 12 split buffers
(7 late ones and 5 partners), moved the same 12 registers as T7 and put no
buffer for slow pins; its route ended with 0 violations. Its database then
held the same detour on ``entry[207]``'s leaf: 141 um of wire, 50.9 um on
M2 with 81 vias to M3. R19 was stopped in its second round, since the
clock-pin slew would miss again; it has no sign-off.

A global routing probe on R17's routed database (an OpenROAD session at 2
threads: incremental global routing opened, ``entry[205]`` moved to the
sibling leaf, the wires of the two leaves removed, global routing closed)
gave guides for the leaf between x = 33.6 and 38.2 um only, with either
M4 to M6 or M3 to M6 for clocks. Alone, the leaf routes straight; in the
rounds, the global router takes it up with the 1,000 and more nets of the
round's repair, and the channel's capacity goes to those first.

T9 is T7's round with commit 79ebe3f's order, 6 threads, from 09:38 UTC:
once the clock edits are made, the round closes incremental global routing
(the changed clock nets get their guides) and opens it again for the
repair, whose nets and those routed again for pins across a worker edge
follow in the round's own incremental route. Its route ended with 0
violations::

    12 clock split buffers taken out, 3 clock gates moved to an earlier leaf, 12 registers moved to a nearer leaf,
    0 clock buffers for slow clock pins, 0 hold buffers by hand, 1072 nets routed again
    (incremental, 4690 nets for pins across a worker edge detailed route)
    clock tree of 6_1_fill.odb at TT (ps)
    clk_core  5325 pins  latency mean 250.8  min 223.6  max 287.3  spread  63.7  slew max 42.7 at u_tx_framer.lane_tx_data[149]$_DFF_P_/CLK
    clock tree of 6_1_fill.odb at SS (ps)
    clk_core  5325 pins  latency mean 324.4  min 290.9  max 368.4  spread  77.5  slew max 49.5 at u_tx_framer.lane_tx_data[149]$_DFF_P_/CLK

``entry[207]``'s leaf took 43 um of wire (M2 4.1, M3 22.9, M4 5.4, M5
10.5). Against T5, the worst clock-pin slew at TT falls from 60.3 to
42.7 ps and the spread of ``clk_core`` arrivals from 81.4 to 63.7 ps.
Run R20 takes 79ebe3f through make.
