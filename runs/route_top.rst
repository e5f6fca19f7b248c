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

Whole sign-off run on R2
------------------------

The first whole run on R2 stopped before its DRC, clock, constraint,
levels, goals and record checks reported. The run was repeated in full on
copies of R2's files (``signoff run signoff/duddon_ldu.toml -D
top=build/r2/top -D link=build/r2/link``, the partition as in R1), with
the configuration of commit cbf049b, in which the partitions' scan inputs
are held at 0 for the comparisons. It took 2 h 16 min at ``-j 4``, DRC
most of it. Its verdict was FAIL::

    OPEN  slack       setup -7.5 ps SS (21 endpoints, fab_tx_data into the TX slices);
                      hold -9.3 ps FF (348 endpoints, lane_rx_data ports straight to the partitions)
    OPEN  electrical  163 data pins over the 320 ps slew limit at SS (worst 521.8 ps)
    OPEN  ir          VDD 2.43% at g_link[0], VSS 9.82% at branch_1_pair_0 (485.6, 202.0)
    FAIL  clocks      port skew 105.3 ps at SS (g_link[7].u_rx_slice.out_valid 105 ps early);
                      clock-pin slew 92.4 ps at TT on g_link[7].ring_reset_q[2]
    FAIL  rtl         only its pending row, which the run read before the row was removed
    FAIL  levels      the partition's own run (R1) failed
    ERROR record      runs/signoff.csv has no row for duddon_ldu

Equivalence with the synthesized netlist and with the RTL now pass, as do
DRC, LVS, gate-level simulation, crossings, structure, grid, placement,
routing, macros, power, mutants, coverage, sdc, constrained, exceptions and
goals. The VSS drop is the rail on the edge of the first row above the
partitions, which had no via to an M5 strap over its whole length because
the partition grid's halo ended the straps just above it; run R6 has the
halo at 0.54 um.
