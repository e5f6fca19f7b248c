Duddon-LDU integration notes
============================

Duddon-LDU sits between the eight link PHYs, which abut its south edge, and
the emulation fabric to the north. These notes give what the chip around it
must provide and what it may rely on. The ports themselves are in
*Duddon-LDU interface* and the budgets, drivers and loads in *Duddon-LDU
specification*, Ports.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) comes from the link PLL, whose 60 x 60 um keep-out
is the block's south-west corner, and enters on the west edge just above
it. ``clk_ring`` (200 MHz) and ``tck`` (50 MHz) enter on the west edge too.
The three are asynchronous to each other and need no phase relation. The
block balances its own tree to the partitions and presents one insertion
delay at ``clk_core``. In scan shift the tester drives ``clk_core`` and
``clk_ring`` at 100 MHz.

``rst_core_n`` and ``rst_ring_n`` are asynchronous and are synchronized
inside, so they may be asserted and released at any time, but each must stay
low for at least 40 ns with its clock running. ``trst_n`` clears the TAP
asynchronously and needs 1 ns. It should be released with TMS high, so that
the controller stays in Test-Logic-Reset. With ``test_mode`` = 1 the reset
synchronizers are bypassed and the tester drives the resets directly.

After ``rst_core_n`` the block starts a resync on all eight links. The far
chips take part, so a core reset of one chip restarts the emulation on every
chip it is linked to. Software need do nothing more than wait for STATUS
bit 0 of the top node.

Fabric
------

The fabric sees two control outputs besides the valid/ready pairs:

* ``fab_resync`` rises at the start of a resync, in or before the cycle in
  which ``fab_rx_valid`` and ``fab_tx_ready`` fall. While it is high no
  word moves in either direction and ``fab_dclk_en`` stays low. The fabric
  must drop any part of a frame that it had sent or taken, and when
  ``fab_resync`` falls, both directions start again at slot 0 of frame 0.
* ``fab_dclk_en`` is high for one cycle per design cycle. The pulse for
  frame n comes after slot 63 of frame n has been taken on all eight links
  (``fab_rx_valid``, ``fab_rx_ready`` and ``fab_rx_last`` together), never
  in the same cycle as the last of those transfers. The first pulse after
  ``fab_resync`` falls is for frame 0.

A link whose fabric is quick can deliver all of frame n+1 before the pulse
for frame n, so the fabric must hold one received frame per link beyond the
one being evaluated. It never sees frame n+2 before the pulse for n.

At full rate the fabric may hold ``fab_rx_ready`` low for 1 cycle per frame
on average, with bursts up to 20 cycles, without losing data. Longer or more
frequent stalls cost throughput, and a burst that fills an elastic buffer
ends in an ``overrun`` stop. The transmit side should offer a frame's 64
words back to back. Gaps in ``fab_tx_valid`` delay the frame on the lanes
but are otherwise harmless.

Links
-----

The PHY's PCS delivers lane words on ``clk_core`` at the south edge, with
lanes of one link at most 24 words apart. For 64 slot words per 66 cycles
from every start phase, the one-way delay from our lane port to the far
chip's lane port, slowest lane included, must be at most 12 cycles (a round
trip of 24 ns). Longer links still work, at a lower and phase-dependent
rate. The link rate is set by the slowest of the eight links.

TAP and the TDO budget
----------------------

``tdo`` and ``tdo_oe`` change on the falling edge of ``tck``. Their 10 ns
budget counts from that edge, which is how IEEE 1149.1 parts state their
TDO valid time: the block guarantees TDO valid at most 10 ns after the
falling edge, at the west pins, with 30 fF of load. The next device in the
chain samples TDI on the following rising edge. At 50 MHz with an even duty
cycle that edge comes 10 ns after the falling one, so a chain that relies on
the guaranteed figure has no time left for its board wire and the next
device's setup. Either use the block's measured figure from the sign-off
timing (its clock-to-TDO at SS is far below 10 ns), or run TCK slower: at
40 MHz the low phase is 12.5 ns, which leaves 2.5 ns. ``tms`` and ``tdi``
get 10 ns from the rising edge of ``tck``.

MBIST is started and read through the TAP (MBIST_CTRL and MBIST_STAT). A
start during traffic puts every link into resync for the length of the test
and a resync follows it, so the emulation restarts at frame 0.

Scan
----

Each link l has four chains, top chains 4l to 4l+3, with ``scan_in`` and
``scan_out`` above link l on the north edge. ``scan_en`` and ``test_mode``
enter on the west edge. At 100 MHz the chip's scan route gets 4 ns on each
side of the block (pad 1.5 ns, route 1.5 ns, tester skew 1 ns). ``scan_en``
and ``test_mode`` must settle within 4 ns of the shift clock and may change
only in the dead cycles around capture.

``scan_out`` must be strobed only while shifting. Each chain ends on a
lockup latch that passes its bit at the falling edge of ``clk_core``, and the
SDC cuts the path to ``scan_out`` in every mode but shift, so its value in a
functional or capture cycle is not timed. The scan shift simulation
(``make scan-sim``) strobes it only with ``scan_en`` high, as a tester must.

Register ring
-------------

``ring_in`` and ``ring_out`` are both on the west edge, above the keep-out.
The ring passes the top node and the eight links and comes back, one
``clk_ring`` cycle per node, so a request returns 9 cycles after it left
plus the chip's own wiring. Both directions have 2.25 ns outside.

Power
-----

The block's M8-M9 mesh takes bumps on a 50 um pitch over its whole area.
Static IR drop at 1.25 times full load stays within 3% in total: 0.6% in a
partition and 1.8% in the top at full load. The chip's own grid down to the
bumps is outside this budget.
