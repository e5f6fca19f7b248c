Closure of both levels (runs R7, T1, R8)
=========================================

This record follows the misses of the partition's run R5 and the top's run
R6 to their causes, and the runs that fixed them. Figures are sign-off's
unless a line says otherwise.

Causes read from the paths
--------------------------

Partition port skew (R5, 54.2 ps at SS). ``u_tx_framer.g_entry[0]``'s clock
gate sits at (42.9, 104.0) um, beside the gates of entries 1 to 6, but CTS
hung it on ``clkbuf_leaf_2`` at (45.5, 79.1) um, 25 um away, whose output
arrives 22.7 ps after that of ``clkbuf_leaf_1`` 3.2 um from the gate. Below
the gate, three buffer levels (the last one, ``clkbuf_leaf_9``, on a 34 um
wire) put entry 0's registers at 334.7 to 399.5 ps against a mean of
340.2 ps (OpenSTA at SS on R5's final database and SPEF)::

    ICG u_tx_framer.g_entry[0].u_gate_entry.u_icg  CLK 186.1 GCLK 218.6 driver clkbuf_leaf_2_clk_core
    ICG u_tx_framer.g_entry[1].u_gate_entry.u_icg  CLK 165.2 GCLK 193.6 driver clkbuf_leaf_1_clk_core

Top port skew (R6, 107.7 ps at SS). The 35 registers outside the window
were the free registers of the slices and the reset pipelines
(``in_ready``, ``skid_valid``, ``out_valid``, ``core_reset_q``,
``fabric_reset_q``, ``frame_taken``), 732 to 760 ps on taps 5 to 7 at SS,
while the gated slice entries, behind their ICG and three buffer levels,
arrived at 830 to 850 ps and set each tap's mean. The tap delay of
``cts_post.tcl`` matched the mean, not the spread.

Scan latch setup (R6, -81.1 ps in func, capture and mbist). The latch that
feeds ``g_link[2].u_link/scan_in[3]`` was clocked by the gated skid clock of
link 3's RX slice (fall arrival 1,462 ps against 1,479 ps at the
partition's clock pin), because the stitcher puts a latch on the clock of
the flop before it. The latch already stood beside the pin (0.8 ps of
wire), so placement could not help.

Top ECO hold figures (R6). The ECO's session read the SDC before the
parasitics. The SDC's port budgets count from one register nearest the
mean clock arrival, picked by ``at_mean_arrival`` as the SDC is read; with
no parasitics loaded it picked a different register from the one sign-off
picks. A fast-corner session on R6's routed database shows it::

    SDC before SPEF: hold WNS -21.7 TNS -5748.5 (ps, FF), 2,425 pins under 10 ps, 1,054 negative
    SPEF before SDC: hold WNS  -9.9 TNS  -444.4 (ps, FF),   785 pins under 10 ps,   154 negative

The second matches sign-off (-9.9 ps on 154 endpoints). The 2,376 delay
cells of R6's ECO answered the first figure, and did not route. Every
timing session of the flow (placed and tree timing, views, both ECOs, the
top's post-tree step) now reads the parasitics first.

Hold padding at the fabric inputs. With the top's registers balanced to
within 23 ps of the mean (T1 below), the post-tree step still put 14,006
delay cells in front of 7,881 hold endpoints, against 14,032 in front of
9,579 in R6. The paths show why: a fabric input's ``-min 0`` budget counts
from the reference register on one tap (``g_link[4].u_tx_slice.skid_data[124]``
in R6), and a capture register on another tap shares only the trunk with
it. Below the branch point, about 320 ps at FF of tap, delay chain and
subtree on each side take the 5% derate in opposite directions, which is
the 20 to 30 ps of hold that each such endpoint needs. Shortening that
unshared path means a later branch point or fewer delay buffers per tap,
which the partition's 317 ps insertion delay fixes; the padding therefore
stays, sized to the need (a 15 ps need now takes one BUFx2, not an
HB4xp67).

Partition run R7
----------------

R7 reran the partition's two ECO rounds, final database and views on R5's
routed database (``make views-link``), with the clock-gate rule in the first
round (commit 1292d6a) and the timing sessions reading the extraction
before the SDC from the second round on (828b63a). The first round moved
the one gate::

    eco: u_tx_framer.g_entry\[0\].u_gate_entry.u_icg moved from clknet_leaf_2_clk_core to
         clknet_leaf_1_clk_core (3.2 um away, about 22.7 ps earlier; registers 372.9 to 399.3 ps
         against a mean of 342.8 ps)
    7 clock split buffers taken out, 1 clock gates moved to an earlier leaf, 2 clock buffers for
    slow clock pins, 0 hold buffers by hand, 1114 nets routed again (incremental detailed route)

Both rounds routed incrementally with no violation left. The whole sign-off
run (``signoff run signoff/ldu_link.toml -j 5 --record``, 960 s) ended::

    PASS  clocks       32 of 32 items passed, 903 s
    SIGNOFF OPEN ldu_link (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

=========================================== ============= =============
figure (sign-off)                           R5            R7
=========================================== ============= =============
port skew, clk_core, SS / TT / FF (ps)      54.2 / 51.3 / 44.5 / 37.9 /
                                            50.2          34.4
setup WNS, SS (ps)                          +47.4         +50.5
hold WNS, FF (ps)                           +2.8          +8.0
static IR, worst supply                     0.48%         0.48% (VSS)
clock-pin slew, TT (ps)                     46.0          45.7
delay cells (HB) / cells named for hold     3,581 / 4,237 3,547 / 4,204
cells as placed (sign-off)                  --            30,179
=========================================== ============= =============

The one open item is the locked aspect goal, which divides figures named
``height_um`` and ``width_um``. The sign-off command measures
``die_height_um`` and ``die_width_um`` instead, so the goal reports an
error rather than a figure. The die is 196.560 by 80.352 um, 2.446 high for
1 wide, inside the goal's 2.3 to 2.7. It is listed in ``signoff/pending``.

The partition's hold cells stay at about 3,550. They pad the partition's
inputs against its own ``-min 0`` budgets, counted from its mean register
arrival. Deriving those budgets from the top's flat timing, so that each
boundary path is padded at one level only, changes the partition's
constraints and so its whole flow from the clock tree on, and then the top's
on the new views; that was not run.
