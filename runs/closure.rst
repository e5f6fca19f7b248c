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

Top trial T1
------------

T1 took the top from its floorplan through the clock tree on R5's views
(``make cts-top``, commit 1959af9's tree steps) to judge the balancing
before spending a route on it. Its tree report at SS, placement
parasitics::

    clk_core top     8764 pins  latency mean  859.6  min  840.0  max  882.4  spread  42.4  slew max 67.7
    clk_core links  insertion 316.8, registers at 860.8 858.4 856.7 857.0 856.8 857.3 855.8 855.3

The step put 152 delay buffers in front of 37 early register groups (2 to 5
each). The global route of T1 with M7 straps every 5.4 um had no overflow,
and M7 carried 0.01% of the signal demand, so the denser straps cost no
routing.

Top run R8
----------

R8 is the top from its floorplan to its final database on R7's views
(``make final-top``, commits up to 6cfaa67), with all the steps above, the
scan latches into the partitions on their tap's ``clk_core``, a 320 ps
transition limit on every pin from the post-tree step on, and the ECO in
one corner a session. Detailed routing ended with 0 violations (3,451 s).
The ECO's fast session listed 571 pins under 10 ps of hold (67 negative,
WNS -6.1 ps at FF); the slow one put a cell in front of each, added 8
``clk_ring`` pin buffers and 3 buffers for slow clock pins, and routed
1,178 nets again to 0 violations::

    before   setup WNS    -1.7 TNS      -2.6  hold WNS   21.5 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0
    before   setup WNS   225.4 TNS       0.0  hold WNS   -6.1 TNS   -136.8 (ps, FF)  slew misses 0  cap misses 0
    repaired setup WNS     5.1 TNS       0.0  hold WNS   26.7 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0

======================================= ================== ==================
figure (sign-off unless stated)         R6                 R8
======================================= ================== ==================
setup WNS at SS, func                   -81.1 ps           met
hold WNS at FF                          -9.9 ps (154)      -10.8 ps (3)
data pins over 320 ps at SS             129                0
port skew at SS                         107.7 ps           29.6 ps
clock-pin slew at TT                    79.6 ps            75.7 ps (clk_ring)
static IR, VDD / VSS                    2.44% / 2.65%      2.01% / 1.98%
delay cells (HB) in the top's netlist   12,792             7,727
cells named for hold in the top         14,222             14,204
ECO route                               296 violations     0 violations
flat: MBIST broadcast into link 0, SS   -120.3 ps (R5)     +84.4 ps
flat: skew across levels, SS / FF       -128.0 / -94.6 ps  -168.1 / -91.4 ps
assembled standard cells                286,227            290,346
======================================= ================== ==================

The three hold misses are one ``clk_ring`` scan hop in the top's return
pipeline, ``return_data[0][6]`` to ``return_data[0][5]``'s SI, -10.8 ps at
FF. The ECO's ``clk_ring`` pin buffers moved that clock after the fast
session had listed the misses, so the hop got no cell. The next step is a
second ECO round at the top, as the partition has, on the first round's
own extraction.

IR fell by a fifth with the M7 straps at 5.4 um, but the top's share is
1.8% and both supplies still drop about 2.0% at the partitions' M6 pins.
The partition's M6 straps sit every 5.4 um as well, and the drop now lies
in the M7 and M8 path from the bumps to the partitions' middles.

The flat check's skew across levels, -168.1 ps at SS, pairs a top register
with a partition's clock gate, whose CLK pin arrives a buffer level or more
before the registers it gates. Its register-to-register figure is not
reported separately.

The whole sign-off run on R8 (``signoff run signoff/duddon_ldu.toml -j 7
--record``, 4,314 s) read ``signoff/pending`` as it stood before R8's rows
were written, so its verdict counts stale rows::

    SIGNOFF FAIL duddon_ldu (not signed off): 23 passed; failed: electrical, goals, record;
    open: ir, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults

Electrical and record failed only on rows under which nothing fails any
more (the run itself wrote ``runs/signoff.csv``), and goals on the locked
aspect goal. DRC, LVS, equivalence, RTL, gate-level simulation, routing,
bench, mutants (27 of 30, 19 of 20) and coverage pass. The clock-pin slew
miss is the top's ``clk_ring`` tree, 75.7 ps at TT on 15 pins of the return
pipeline, whose tree spreads 132 ps at SS and is not balanced to the
partitions' ``clk_ring`` pins.

Checks on the final netlists of R7 and R8
-----------------------------------------

=============================== ============================================
check                           result
=============================== ============================================
``make scan-sim``               partition: 4 chains, shift every bit as
                                expected at +2 and -2 ns, capture 5,452 bits
                                none wrong (258 s); top: 32 chains through
                                the partitions, shift every bit as expected,
                                capture 52,283 bits none wrong and 256
                                unknown (frame-bank read data), 4,072 s
``make mbist-sim``              March C- over all 48 macros through the
                                TAP passes (final view); forced read bits in
                                link 5 macro 4 and link 2 macro 1 set fail
                                bits 34 and 13 exactly (326 s)
``make fourstate-sim``          RTL passes; the netlists fail, ``scan_out``
                                unknown after reset
``make slvt-share``             7.6% of 290,346 standard cells
``make flat-timing``            fails: skew across levels -168.1 ps (SS),
                                setup -3.8 ps (SS), hold -10.8 ps (FF); 0 nets
                                without parasitics (1,661 s)
=============================== ============================================
