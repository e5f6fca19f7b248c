Routed top
==========

Run R2: ``duddon_ldu`` from synthesis to a routed database and GDS with the
flow committed in commit 63e7a2d (its ECO stage as run is that of 79f2c1c),
on timing views of the partition written from its routed database, one
corner a session, without a driving cell on ``clk_core``.

Clock tree
----------

The trunk is 8 buffers (492 um) from the ``clk_core`` pin on the west edge
to the middle of the strip, then a binary tree of repeaters to 8 taps, each
path 4 buffers and 3.5 partition pitches of wire, so the branches are
matched by wire length rather than delay cells. Each tap drives its
partition's clock pin and, from a second buffer beside the pin, that link's
top registers (fabric slices). The tree builder builds only below the taps,
and the taps' register trees are delayed by buffer chains to the pin arrival
plus the middle of the partition's insertion delay from its view. The
equal-length wire is not yet held to one layer (the clock routes on M4 to
M7).

Hold at the fabric ports needed 14,190 delay cells in front of 9,376
endpoints: the port budgets count from a reference register on another
branch, and the timer gives no credit for the clock path they share, so the
stock hold repair did not converge (-33 ps to -16 ps after five minutes).

Figures
-------

================================ ============ ==========
stage                            setup WNS    hold WNS
================================ ============ ==========
placement, SS, ideal clocks      +5.4 ps      +13.6 ps
clock tree, both corners         +7.0 ps      +6.4 ps
global route (0 overflow)        +10.1 ps     +10.0 ps
================================ ============ ==========

Detailed route: 0 violations, 501 mm of wire, 43 minutes. Standard-cell
area 6,919 um2 besides the eight partitions.

Routed and extracted, with the partition's final views:

==================== ======================= ======== ======== ========
mode                 SS setup WNS / TNS      SS hold  FF setup FF hold
==================== ======================= ======== ======== ========
func, capture, mbist -19.8 / -1,260.5 ps     +15.7    +203.8   +2.1
shift                +335.8                  +13.9    +534.9   -24.8
==================== ======================= ======== ======== ========

The setup misses are fabric inputs carrying two hold cells each; the FF
shift hold miss is the lane inputs into link 0. The top's registers average
822 ps of clock latency at SS (spread 151 ps) and the partitions' registers
sit 32 ps later, so the estimated skew across levels is about 150 ps at SS
and 117 ps at FF, over the 100 ps target: the ungated top registers run
about 110 ps ahead of the gated fabric slices.

What failed
-----------

The ECO reached setup +5.0 ps and hold +7.2 ps at both corners before
rerouting (2,909 nets), and its detailed route then stopped with DRT-1231
(``g_link[1].u_rx_slice.skid_data[167]/SE`` has no access point). The flow's
own IR analysis read 0.75% on VDD but 12.7% on VSS, in the rows right next
to the partitions, where the 1.08 um partition halo of the grid keeps the M5
straps off the rails. Next: the halo at 0 or 0.54 um from the floorplan on,
the TAP's flops left out of the scan swap (``SCAN_EXCLUDE``), the gated and
free top branches balanced, and the ECO's route retried with the
neighbouring nets' wires removed.
