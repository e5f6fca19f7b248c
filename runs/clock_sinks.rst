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
