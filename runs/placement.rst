Placement of both levels
========================

Runs P1 (``ldu_link``) and P2 (``duddon_ldu``). Both are placed at the real
1.0 GHz clock at full size, with every flop already swapped to its scan
flop, and timed at SS in all four modes with the mode SDCs, 5% OCV derates,
10% on the typical-only SRAM views, 30 ps setup and 8 ps hold uncertainty,
placement parasitics and ideal clocks. The top is timed with the partition's
slow-corner view written from P1's database, so its figures are estimates.

P1, ldu_link
------------

Flow of ``mk/flow.mk`` as it stood after commit ef60ab0 (its last edits were
committed later, with the back end). Core 78.192 x 194.400 um, die
80.352 x 196.560 um, 52.9% utilization at the floorplan and 55.6% placed.

======== =========== =========== ======= ================
mode     setup WNS   setup TNS   failing hold WNS (ideal)
======== =========== =========== ======= ================
func     +185.5      0           0       +12.0
shift    +767.8      0           0       +12.0
capture  +185.5      0           0       +12.0
mbist    +185.5      0           0       +12.0
======== =========== =========== ======= ================

The worst func path runs from elastic buffer 3's read data through the MBIST
compare to ``u_mbist_collar`` fail bit 3, eight cells long, with 240 ps of
macro clock-to-output after the 10% derate. 30,498 cells were placed, 5,452
of them tie cells that held the scan inputs until stitching, which the back
end now does right after global placement.

P2, duddon_ldu
--------------

Die 741.744 x 270.000 um (11:4), eight partitions at a pitch of 84.672 um
with 4.32 um channels, the 60 x 60 um keep-out at the south-west corner, a
4.32 um band below the partitions for the 4,224 lane port buffers and a
69.12 um band above them for the fabric slices.

======== =========== =========== ======= ================
mode     setup WNS   setup TNS   failing hold WNS (ideal)
======== =========== =========== ======= ================
func     +33.6       0           0       +13.7
shift    +227.6      0           0       +13.7
capture  +33.6       0           0       +13.7
mbist    +33.6       0           0       +13.7
======== =========== =========== ======= ================

The worst func path (918 ps) is the top ring node's snapshot capture, whose
64-bit select crosses to the middle of the strip and back. The hops across
the partitions have room: token +521 ps, swap +501 ps, MBIST address
+573 ps, lane input +547 ps.

Two placements failed before this one and decided its fences:

* The global placer charged the keep-out's missing rows (GPL-0017, "Fixed
  instances area 3486.778 um2") to every fence, so small fences for each
  link's slices and for the middle had negative free area and placement
  diverged (GPL-0305). The slices need no fence, since their pins hold them
  above their partition. The middle and west fences are sized to cover the
  charge.
* Without a middle fence, ``check_floorplan.py`` found the cycle
  synchronizer centred at x 209.6 um, near link 2, because its status
  registers were pulled toward the ring node. With the fence it sits between
  links 3 and 4. Moving the top's status registers into the west fence
  instead cost -15.1 ps (``u_cycle_sync.running[6]`` to ``slice_flush``), so
  they stay in the middle.

Cell counts
-----------

======================= ========== ============== ==================== =========
level                   synthesis  without        placed               SLVT
                                   buffers                             (placed)
======================= ========== ============== ==================== =========
ldu_link                23,928     22,346         30,498 (5,452 ties)  8.1%
duddon_ldu (own logic)  24,472     23,278         42,110 (8,934 ties,  0.4%
                                                  8,453 port buffers)
======================= ========== ============== ==================== =========

The top's own logic is 24,472 cells against the plan's 16,000, mainly
because ASAP7 has no 2:1 multiplexer cell, so each bit of a slice's entry
select becomes about three cells. The planned size is corrected to the
synthesized one, and the top's locked ceiling of 32,000 holds.
