Duddon-LDU integration notes
============================

Duddon-LDU is a strip of 741.744 x 270.000 um between the eight link PHYs,
which abut its south edge, and the emulation fabric to the north. Its
clock, reset, ring, test and TAP pins are on the west edge, just above the
60 x 60 um keep-out that the chip's link PLL takes at the strip's
south-west corner. These notes give what the chip must provide and what it
may rely on. The ports and their timing are in *Duddon-LDU interface*, and
the registers in *Duddon-LDU register map*. These notes describe Release
1.2, which adds the credit room rule and one 50 um bump array to Release
1.1. Both its levels give SIGNOFF PASS, in the whole and the release runs
(the partition's layout of run R30, signed off in runs R32 and R34; the
top's of run R33), and the project's flat timing, scan, MBIST and
four-state checks pass on them; the open items are listed in
*Duddon-LDU*, Status. The figures below are those runs' unless a row
names another.

Floorplan and abutment
----------------------

The top places the eight ``ldu_link`` partitions in one row, link 0 at the
west, next to the keep-out. Each partition's lane pins face the south edge
and its fabric pins the north edge, and every top port sits straight below
or above the partition pin that it serves, on the same M5 track. The band
north of the partitions holds each link's fabric slices above it, with the
cycle synchronizer and the MBIST controller between links 3 and 4. The
column above the keep-out holds the TAP, the top's ring node and the reset
synchronizers. The figures below are those of Release 1.2's final databases (the
partition of run R30, the top of run R33), which the
floorplan scripts of both levels derive from the synthesized netlists.

==================================== ==========================================
item                                 value (um)
==================================== ==========================================
die of ``duddon_ldu``                741.744 x 270.000, core inset 1.08
die of ``ldu_link``                  80.352 x 198.720, core inset 1.08
partition origin, link l             x = 64.368 + 84.672 l, y = 4.320, all R0
channel between partitions           4.320
keep-out to link 0                   4.368
link 7 to the east edge              4.320
band below the partitions            4.320 (lane port buffers only)
band above the partitions            66.960
PLL keep-out                         0 to 60 in x and y
==================================== ==========================================

Link l's ``ring_out`` pins on its east edge stand at the same height as
link l+1's ``ring_in`` pins on its west edge, so each ring hop crosses one
channel straight. A partition's ``clk_core`` pin is at the middle of its
north edge. The PHY that abuts the south edge must bring its lane pins to
the x positions of the top's lane ports in the hand-off LEF.

Pins
----

================ ====== ======= ==============================================
edge             layer  pins    ports
================ ====== ======= ==============================================
south            M5     4,224   lanes, each link's below the link
north            M5     4,202   fabric and scan ports above their link,
                                ``fab_dclk_en`` and ``fab_resync`` above the
                                middle of the strip
west             M4     30      clocks, resets, test, ring and TAP
east             none
supply           M9     295     the mesh's straps, 147 VDD and 148 VSS, each
                                1.8 um wide over the die's height
================ ====== ======= ==============================================

The west pins are 0.384 um apart, from y = 61.980 um upwards, in this order:
``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``, ``scan_en``,
``test_mode``, ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``,
``ring_out_data[0]`` to ``[7]``, ``ring_out_valid``, ``tck``, ``tms``,
``tdi``, ``trst_n``, ``tdo``, ``tdo_oe``. ``clk_core`` is the lowest, nearest
the PLL.

Routing layers and blockages
----------------------------

============ ================ ============ ================================================
level        signals          clock nets   blockages
============ ================ ============ ================================================
ldu_link     M2 to M6         M4 to M6     its abstract blocks M1 to M6 over the whole die
duddon_ldu   M2 to M7         M4 to M7     M1 to M6 over every partition (0.5 um inside
                                           its edge, so that its pins stay reachable), so
                                           the top crosses a partition on M7 only. The PLL
                                           keep-out has no rows, no cells and no M1 to M7.
============ ================ ============ ================================================

M8 and M9 carry only the supply mesh, which covers the whole die and also
passes over the PLL keep-out. The chip therefore has no routing layer over
the block, and the PLL must make do with M1 to M7 inside its keep-out.

What the chip provides
----------------------

Clocks
~~~~~~

============ ================================ =================================
clock        frequency                        source
============ ================================ =================================
``clk_core`` 1.0 GHz, 100 MHz in scan shift   link PLL, through a driver no
                                              weaker than BUFx8_ASAP7_75t_R
``clk_ring`` 200 MHz, 100 MHz in scan shift   chip, no weaker than BUFx8
``tck``      at most 50 MHz                   chip's TAP chain, no weaker than
                                              BUFx4_ASAP7_75t_R
============ ================================ =================================

The three clocks need no phase relation. Every clock was timed with 30 ps
of setup and 8 ps of hold uncertainty, which must cover the source's jitter.
The top balances its own tree to the partitions, and the chip sees one
insertion delay per clock.

Clock insertion delays
~~~~~~~~~~~~~~~~~~~~~~

The figures below are the mean clock arrival at the level's own registers,
measured from its clock pin by the sign-off command on the run named
(figures ``clock_arrival_CLOCK_MODE_CORNER_ns``). They are the same in all
four modes to within 1 fs. At the top the partitions are not among the
registers counted, and the tree delays each partition's branch so that its
registers meet the same mean. The port budgets of *Duddon-LDU interface*,
Port timing, count from these arrivals.

============ ============ ====== ========= ========= =========
level        clock        run    SS (ps)   TT (ps)   FF (ps)
============ ============ ====== ========= ========= =========
duddon_ldu   ``clk_core`` R33    810.4     639.3     540.2
duddon_ldu   ``clk_ring`` R33    393.1     326.8     291.2
duddon_ldu   ``tck``      R33    110.4     85.0      71.5
ldu_link     ``clk_core`` R32    320.3     250.9     212.1
ldu_link     ``clk_ring`` R32    73.9      56.4      46.7
============ ============ ====== ========= ========= =========

Resets
~~~~~~

``rst_core_n`` and ``rst_ring_n`` are synchronized inside, so they may be
asserted and released at any time. ``trst_n`` clears the TAP
asynchronously. Each reset must stay low for at least the time below, with
the clocks named running. The derivation of each length is in *Duddon-LDU
specification*, Reset of one domain alone.

=============== ========= ================================ ==========================
reset           minimum   clocks running                   release
=============== ========= ================================ ==========================
``rst_core_n``  40 ns     ``clk_core``, and ``clk_ring``   any time
                          for the ring's status
``rst_ring_n``  40 ns     ``clk_ring``                     any time
``trst_n``      1 ns      none                             with TMS high at the next
                                                           rising edge of ``tck``
=============== ========= ================================ ==========================

At power-up the outputs are unknown until a reset has passed its
synchronizer and pipeline (*Duddon-LDU interface*, Resets). In functional
operation ``trst_n`` may stay low with ``tck`` parked, and the TAP then rests
in Test-Logic-Reset. After ``rst_core_n`` the block starts a resync on all
eight links, and the far chips take part, so a core reset of one chip
restarts the emulation on every chip that it is linked to. Software need only
wait for STATUS bit 0 of the top node. With ``test_mode`` = 1 the
synchronizers are bypassed and the tester drives the resets directly.

Supplies
~~~~~~~~

The block has one supply pair, VDD and VSS, at the kit's 0.7 V, and is
signed off down to 0.63 V at the slow corner. The M8-M9 mesh takes bumps on
one 50 um array over the whole die, counted from its south-west corner,
with VDD and VSS alternating, so that no two bumps are closer than 50 um.
Each bump is a 16 um pad over the M9 straps of its net, and sign-off feeds
it at three points along each strap under the pad. The bump script of the
top's flow writes these points into the sign-off configuration.

======= ====== ========================================================
net     bumps  position (um), i = 0 to 14, j = 0 to 4
======= ====== ========================================================
VDD     38     (25 + 50 i, 25 + 50 j) with i + j even
VSS     37     (25 + 50 i, 25 + 50 j) with i + j odd
======= ====== ========================================================

The VDD bump at (25, 25) stands over the PLL keep-out.

============ ================================================================
level        grid
============ ================================================================
ldu_link     M1 and M2 rails on every row. M5 strap pairs every 2.7 um, M6
             strap pairs every 5.4 um, which are the partition's supply pins.
             M5 straps every 1.08 um over each macro reach its M4 pins.
duddon_ldu   M1 and M2 rails, M5 and M6 strap pairs every 5.4 um, stopping
             0.54 um from each partition. M7 strap pairs every 5.4 um cross
             the partitions and meet their M6 pins. M8 and M9 straps 1.8 um
             wide with each rail every 5 um, so VDD and VSS alternate every
             2.5 um.
============ ================================================================

Static IR drop may be at most 3% at 1.25 times full load, that is 2.4% at
full load, which we share as 0.6% in a partition and 1.8% in the top
(*Duddon-LDU specification*, Power). The chip's grid down to the bumps is
outside this budget.

============================================ ================= =====
figure                                       value             run
============================================ ================= =====
static IR drop in the partition              VDD 0.427%,       R32
                                             VSS 0.503%
static IR drop in the top, on the single     VDD 1.63%,        R33
50 um bump array                             VSS 1.65%
power at TT on the full-rate workload        525.1 mW, of      R33
                                             which 62.3 mW in
                                             each partition
============================================ ================= =====

Test pins
~~~~~~~~~

The chip must bring 32 scan inputs and 32 scan outputs to the north edge,
four of each above every link, and ``scan_en`` and ``test_mode`` to the west
edge, all from its scan pins at 100 MHz. The TAP pins (``tck``, ``tms``,
``tdi``, ``trst_n``, ``tdo``, ``tdo_oe``) join the chip's TAP chain on the
west edge, with ``tdo_oe`` enabling the chip's TDO driver.

Drivers and loads
-----------------

The sign-off constraints time every port with the drivers and loads below.
A stronger driver or a lighter load keeps within the budgets of
*Duddon-LDU interface*, Port timing, and anything weaker or heavier is
outside what was signed off.

================================================= ================= =========
top ports                                         driver            load (fF)
================================================= ================= =========
``lane_rx_*``, ``fab_tx_data``, ``fab_tx_valid``, BUFx4_ASAP7_75t_R
``fab_rx_ready``, ``ring_in_*``, ``tms``,
``tdi``, ``trst_n``, ``tck``, ``scan_in``,
``scan_en``, ``test_mode``, ``rst_core_n``,
``rst_ring_n``
``clk_core``, ``clk_ring``                        BUFx8_ASAP7_75t_R
``lane_tx_*``                                                       4
``fab_rx_*``, ``fab_tx_ready``, ``fab_dclk_en``,                    20
``fab_resync``, ``ring_out_*``, ``scan_out``
``tdo``, ``tdo_oe``                                                 30
================================================= ================= =========

The lane load is the PHY's input buffer (0.5 fF) and up to 15 um of
abutment wire. North and west outputs may see up to 110 um of chip wire
(0.17 fF/um) before the next block's first buffer or flop, and ``tdo`` about
170 um to the chip's TAP pins.

Inside the top each partition port is driven by a BUFx4_ASAP7_75t_R and
``clk_ring`` by a BUFx8_ASAP7_75t_R. Its ``clk_core`` has no driver in the
partition's timing view, because the top's tree brings its own. Its outputs
see 4 fF on the lanes, 6 fF on ``ring_out`` (the channel to the next node)
and 25 fF on every north output.

TAP and the TDO budget
----------------------

``tdo`` and ``tdo_oe`` change on the falling edge of ``tck``. Their 10 ns
budget counts from that edge, which is how IEEE 1149.1 parts state their
TDO valid time. The block guarantees TDO valid at most 10 ns after the
falling edge at the west pins, with 30 fF of load. The next device samples
on the following rising edge, which at 50 MHz with an even duty cycle comes
10 ns after the falling one, so a chain that relies on the guaranteed figure
has no time left for its wire and the next device's setup. Either use the
measured figure (falling edge at the ``tck`` pin to ``tdo``, 0.41 ns at SS,
and 0.45 ns to ``tdo_oe``, with 30 fF, on Release 1.2's top, run R33),
or run ``tck`` slower. At 40 MHz the low phase is 12.5 ns, which
leaves 2.5 ns. ``tms`` and ``tdi`` get 10 ns from the rising edge.

MBIST through the TAP
---------------------

March C- runs on all 48 macros in parallel, one command per ``clk_core``
cycle: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over
the 64 words, with all-zero and all-one data. Each macro has a sticky fail
bit. The TAP starts the test and reads the result with the instructions
below. The instruction register captures ``4'b0001``, and every register
shifts least significant bit first.

=========== ======= ====== ======================== ===================================
instruction code    length captured                 on Update-DR
=========== ======= ====== ======================== ===================================
IDCODE      4'h1    32     ``32'h1DD0_1001``        nothing (the reset instruction)
MBIST_CTRL  4'h8    2      ``2'b00``                bit 0 (start) starts a test, bit 1
                                                    (clear) clears done, both ignored
                                                    while a test runs
MBIST_STAT  4'h9    50     ``{busy, done,           nothing
                           fail[47:0]}``
BYPASS      4'hF    1      0                        nothing (every other code too)
=========== ======= ====== ======================== ===================================

Fail bit 6l+m belongs to link l's macro m, where m = 0 to 3 are the elastic
buffers of lanes 0 to 3 and m = 4 and 5 the frame banks 0 and 1. The fail bits
read 0 until done is set.

The procedure needs ``clk_core`` running at up to 1.0 GHz (the mbist mode of
sign-off), ``rst_core_n`` high and ``trst_n`` high:

1. Clock five ``tck`` cycles with TMS high, then one with TMS low, to reach
   Run-Test/Idle. IDCODE can be read now as a check of the chain.
2. Load MBIST_CTRL and shift ``2'b01``, start first. The test starts on the
   rising edge of ``tck`` that leaves Update-DR, and ``fab_resync`` rises
   about 5 ``clk_core`` cycles later. A test started during traffic first
   puts every link into resync, so the emulation stops on all links and the
   far chips resync too.
3. Load MBIST_STAT and read it until done = 1 and busy = 0. The test is busy
   for about 670 ``clk_core`` cycles, 640 of them March C- commands.
   ``busy`` and ``done`` cross into ``tck`` separately, so a read as a test
   starts or ends can show both set or both clear.
4. Read the 48 fail bits. All zero means that every macro passed. Each
   link's STATUS register shows its own six bits as well.
5. The links leave the resync with the far chips on their own, and the
   emulation restarts at frame 0. STATUS bit 0 of the top node shows when
   all eight links run again.
6. Optionally shift ``2'b10`` into MBIST_CTRL to clear done.

``make mbist-sim`` runs this procedure on the final netlists of both levels.
On those of runs R30 and R33 March C- over all 48 macros passed, and
forced read bits in link 5 macro 4 and link 2 macro 1 set only their
macros' fail bits (*Runs R33 and R34: the top's third ECO round, Release
1.2*).

Scan test
---------

Every functional flip-flop of both levels is on a scan chain, apart from
the TAP's. Each partition has four chains, and top chain 4l+c runs from
``scan_in[4l+c]`` through the top flops above link l and a lockup latch into
link l's chain c, which ends at ``scan_out[4l+c]``. The placement order, the
lengths and the lockup latches are given in *Scan chains*, Chain order,
Clock domains and lockup latches, and Results.

================== ============== ============= ============
pin                shift          capture       functional
================== ============== ============= ============
``test_mode``      1              1             0
``scan_en``        1              0             0
``clk_core``       100 MHz        1.0 GHz       1.0 GHz
``clk_ring``       100 MHz        200 MHz       200 MHz
``rst_core_n``,    high           pattern       operating
``rst_ring_n``                    inputs
``trst_n``         low            low           low, or TAP
                                                use
``scan_out``       strobed        not strobed   no meaning
================== ============== ============= ============

``scan_en`` and ``test_mode`` may change only in the dead cycles around
capture. Both clocks are pulsed in shift, and their trees may be skewed
against each other by up to half a period, which the lockup latches absorb.
Each chain ends on a latch that passes its bit at the falling edge of
``clk_core``, so ``scan_out`` is valid from just after that edge until just
after the next one. With ``test_mode`` = 1 the reset synchronizers are bypassed and the
resets act as pattern inputs through the top's reset pipeline. Holding
``trst_n`` low keeps the TAP, which is on no chain, in Test-Logic-Reset, so
it requests no MBIST while the chains shift.

``test_mode`` holds the macros' functional enables low, but each collar's
own enable register is on a chain. A pattern that loads it with 1 lets the
scan-loaded MBIST command registers drive the macros during capture, so
patterns should load it with 0. The scan shift and capture
simulation ran on the final netlists of runs R30 and R33: every bit of
all 32 chains as expected at both skews, and 52,371 capture bits compared
with none wrong. 256 capture bits were unknown and not compared: those of
link 2's ``u_slot_rx.fab_rx_data`` registers, whose data input the random
load set to the frame bank's read data, which the macro's simulation
model holds unknown until its first read. A pattern that captures through
a bank read should first read that bank (*Runs R33 and R34: the top's
third ECO round, Release 1.2*).
Pattern generation is not covered by this repository.
