Second routed top
=================

Run R6 builds ``duddon_ldu`` again from synthesis with three changes drawn
from R2's whole sign-off run, then runs the top's ECO on the partition's
final views (R5) and the sign-off command on the result.

Changes
-------

* The partition grid's halo is 0.54 um (``flow/duddon_ldu/pdn.tcl``). With
  1.08 um, the halo of the rows, the M5 straps stopped 0.5 um above the VSS
  rail on the edge of the first row over each partition, which then had no
  via over its 740 um and read a 9.8% drop at sign-off. The flow's own IR
  figure (straps fed everywhere) fell from 12.7% to 0.45% on VSS.
* The TAP's flops stay out of the scan swap (``SCAN_EXCLUDE``), since the
  TAP must run while the chains shift.
* Synthesis keeps state machines as written (``-nofsm``). The comparison
  with the RTL did not need it once the partitions' scan inputs were held
  (``[[inserted]]``), but it keeps the MBIST controller's state registers
  matched by name.

The flow through GDS ran on the partition's views of R1 (``make gds-top
TOP_LINK_VIEWS=build/r2/link``); the ECO and the final report ran the
commands of ``eco-top`` and ``final-top`` with R5's views, which were
written while the top was being routed.

Flow figures
------------

=============================== ============ ============
stage                           setup WNS    hold WNS
=============================== ============ ============
placement, SS, ideal clocks     +6.2 ps      +13.6 ps
clock tree, SS                  +12.0 ps     +23.8 ps
clock tree, FF                  +232.3 ps    -0.4 ps
=============================== ============ ============

The clock tree step placed 14,032 delay cells in front of 9,579 hold
endpoints in four minutes. Detailed routing finished with 0 violations,
499 mm of wire, in 47 minutes (an earlier start was killed by the kernel's
out-of-memory handler while the partition's ECO routed beside it: each
detailed route holds 15 to 17 GB, and the machine has 48).

ECO
---

Timed with R5's views and the routed extraction, the ECO read setup
-81.1 ps and hold -21.7 ps over both corners with 135 slew misses. The
setup figure is a scan path at the flow's 1 GHz (a lockup latch into a
partition's ``scan_in``), which sign-off times only in shift mode at
10 ns. Repair and 2,376 delay cells by hand took hold to +0.2 ps and the
slew misses to 0. The incremental route of 4,818 nets stopped on
DRT-1231 (``g_link[4].u_rx_slice.skid_data[61]/SI``), and the stage then
removed every signal wire and routed in full on the kept guides.

The full route did not converge: 296 violations (163 metal spacing, 74
shorts, 51 LEF rules, 8 rechecks, mostly on M2) remained after the
router's 64th iteration, in 34 minutes. The delay cells were placed
beside their endpoints, three to an endpoint, and crowd the pins of the
slices and partitions. This ECO database was not carried on.

Sign-off on the routed database
-------------------------------

R6 was judged on its routed database (``final.*`` copied from
``routed.*``, GDS merged with R5's partition), with the partition's R5
views: ``signoff run signoff/duddon_ldu.toml -D top=build/r6/top`` with
every check except drc, bench, coverage and mutants, which the RTL and the
router's clean route leave as in R2s, and record, which needs a whole run::

    OPEN  slack       setup -81.1 ps SS: scan_lockup_11_2/Q to g_link[2].u_link/scan_in[3] (10 endpoints);
                      hold -9.9 ps FF: fab_tx_data[436] to g_link[1].u_tx_slice.out_data[180] (154 endpoints)
    OPEN  electrical  129 data pins over 320 ps at SS (worst 454.3 ps)
    OPEN  ir          VDD 2.44% at g_link[0], VSS 2.65% at g_link[5] (R2s: 2.43%, 9.82%)
    FAIL  clocks      port skew 107.7 ps SS: g_link[7].u_tx_slice.skid_valid at 0.686 ns, mean 0.794;
                      clock-pin slew 79.6 ps TT at g_link[5].ring_reset_q[0]
    OPEN  levels      the partition's run R5 is OPEN
    ERROR goals       no bench figure, since the bench was left out of this run
    PASS  equiv, rtl, lvs, gatesim, routing, crossings, power, macros, grid,
          placement, structure, size, corners, parasitics, sdc, constrained, exceptions

The grid fix removed the row-edge drop; what is left is the partitions'
own current, drawn through the top's M7 straps onto their M6 pins, and
needs a denser M7 over the partitions or straps on more of their pins.
The setup miss is the half-cycle path from a top lockup latch into a
partition's scan input, which func, capture and mbist time at the 1 GHz
clock although scan_en holds the partition's chains; either the
constraints or the stitcher's latch placement must answer it. The port skew
is the trunk-and-taps tree's: each tap's gated slices sit on branches about
108 ps shorter than the free top registers', and the taps need the gated
branches delayed to the registers' mean. Cell area 6,852.9 um2 besides the
partitions; the run took 33 minutes at -j 14.

