Duddon-LDU interface
====================

This document gives what is seen at every port of the two levels, the lane
and control-word format, and the outcome wherever two requests can meet on
one address or resource. The register map of the ring is in
*Duddon-LDU register map*. Times are in cycles of ``clk_core`` unless a clock
is named.

Clocks and resets
-----------------

=============== ====== ================================================
port            level  meaning
=============== ====== ================================================
``clk_core``    both   1.0 GHz core clock (100 MHz in scan shift)
``clk_ring``    both   200 MHz register-ring clock, asynchronous
``tck``         top    50 MHz TAP clock, asynchronous
``rst_core_n``  both   core reset, active low
``rst_ring_n``  both   ring reset, active low
``trst_n``      top    TAP reset, active low, asynchronous clear
=============== ====== ================================================

At the top, ``rst_core_n`` and ``rst_ring_n`` are asynchronous inputs. Each
passes a two-flop synchronizer in its own clock and then a register pipeline
of three stages to the partitions, so at ``ldu_link`` both resets are
synchronous to their clock and every flip-flop uses a synchronous reset.
The clock of a domain must run while its reset is asserted.

=============== ============ ================================================
reset           minimum      why
=============== ============ ================================================
``rst_core_n``  40 ns        2 synchronizer stages, 3 pipeline stages, the
                             deepest core pipeline (12 stages) and four
                             ``clk_ring`` cycles for the ring handshake to
                             see the core side idle
``rst_ring_n``  40 ns        8 ``clk_ring`` cycles at 200 MHz: synchronizer,
                             pipeline, the ring node's 6-byte packet register
``trst_n``      1 ns         asynchronous clear, no clock needed
=============== ============ ================================================

A reset of one domain alone leaves the other domains running:

* ``rst_core_n`` alone clears the link, synchronizer, fabric slices and MBIST
  controller. After it every link starts a resync (see *Resync*), so the far
  chips resync too. The ring keeps its registers. Status read over the ring
  shows the reset values of the core side within 16 ``clk_ring`` cycles of
  the end of the reset. A ring command in flight into the core during the
  reset is either carried out once after the reset or dropped, never twice.
* ``rst_ring_n`` alone clears the ring nodes and their ring-side registers.
  Traffic is not disturbed. A command that the core side had not yet taken
  is dropped.
* ``trst_n`` alone puts the TAP in Test-Logic-Reset and clears its
  instruction and MBIST control registers. A running MBIST test finishes
  and its result stays in the core domain until the next start.

A reset ends for its ports on the sixth rising edge of its clock after the
pin rises (synchronizer and pipeline). A ring packet whose first byte comes
on an earlier edge is ignored whole, up to the next cycle with
``ring_in_valid`` low, and a packet whose first byte comes on the sixth edge
is carried out (one edge later if the synchronizer resolves late). Data
outputs are 0 while their valid is low in reset. The fabric and lane ports
follow the resync that every core reset starts (see *Resync*).

No port accepts a transfer while the logic behind it is in reset:
``fab_tx_ready`` and ``fab_rx_valid`` are low, the lane outputs carry
``lane_tx_valid`` = 0, ``ring_out_valid`` is low, and lane and ring inputs
are ignored.

Lane format
-----------

Each link has four lanes. A lane word is 64 data bits with ``ctrl`` and
``valid``. A word with ``valid`` = 0 is a gap that the PCS may insert
anywhere, and it is ignored. A word with ``ctrl`` = 0 is a slot word. Slot
word j of a frame is the four lanes' data of one cycle,
``{lane 3, lane 2, lane 1, lane 0}``, 256 bits.

A frame at full rate is 66 lane cycles:

==================== ===============================================
position             word
==================== ===============================================
0                    boundary control word (start of frame k, and end
                     of frame k-1 if k-1 was sent just before)
1 to 32              slot words 0 to 31
33                   middle control word
34 to 65             slot words 32 to 63
==================== ===============================================

After slot 63 the next control word always has ``end`` = 1. If the sender
has no credit or no fabric data it sends idle control words (no flag set)
until it can start the next frame. A sender may leave gaps (``valid`` = 0)
anywhere, also inside a frame.

For 64 slot words per 66 cycles from every start phase, the one-way delay
from a lane output to the far chip's lane input, lane skew included, must be
at most 12 cycles (see *Duddon-LDU specification*, Link round trip).

Control word
~~~~~~~~~~~~

All four lanes carry the same 64-bit control word in the same cycle.

=========== ======================================================
bits        field
=========== ======================================================
[63:60]     kind: 4'hA normal, 4'h5 resync
[59]        ``start``: slot words of frame ``number`` follow
[58]        ``end``: the previous slot word was slot 63, ``crc`` valid
[57]        ``middle``: the previous slot word was slot 31
[56]        ``ready`` (resync words only)
[55:48]     ``swaps``: swaps of this chip's receive side since resync,
            modulo 256
[47:40]     ``number``: frame number of the frame that starts
            (``start`` = 1), else 0
[39:32]     ``check``: CRC-8 (x^8 + x^2 + x + 1, initial 0, bits 63
            down to 40 then 31 down to 0, most significant first)
[31:0]      ``crc``: CRC-32 of the frame that ends (``end`` = 1), else 0
=========== ======================================================

A control word whose check fails, or whose kind is neither code, is dropped
and sets the sticky ``check_error`` flag. It does not stop the link by
itself: a lost boundary or middle word shows as a framing error below, and a
lost ``swaps`` value is restored by the next good word.

Frame CRC
~~~~~~~~~

The frame CRC is CRC-32 with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion, over the 64 slot words in
order, each fed from bit 255 down to bit 0.

Receive checks
~~~~~~~~~~~~~~

While a link runs, each of these stops it (see *Errors*):

============== ==========================================================
flag           condition
============== ==========================================================
``crc``        the computed CRC differs from the ``crc`` of the ending word
``number``     a starting frame's ``number`` is not the expected one
               (0 after resync, then +1 modulo 256)
``framing``    a slot word outside a frame, a middle word not after slot
               31, slot 32 without a middle word before it, a 65th slot, a control word without ``end`` after slot
               63, or the four lanes disagree on where a frame starts
``overrun``    an elastic buffer write with all 64 entries occupied (the
               word is dropped, so occupancy never exceeds 64)
``skew``       one lane's frame start is more than 24 words ahead of
               another's (lane skew limit)
``credit``     ``swaps`` from the far chip goes backwards, or would give
               more than two credits
============== ==========================================================

Lanes are checked against each other. All four write the same slot
sequence, so they share one read pointer, and a word is read once every lane
holds it. The four frame-start flags must agree at the read. The frame number
and CRC are checked against each lane's own copy, and all four must match.
Far swaps and resync words are taken from lane 0. A start word while a frame
is open, other than one combined with its end, is a framing error. Idle
control words inside a frame are ignored, and gaps are never written.

Credits
~~~~~~~

After resync each chip holds two credits on each link, one per far bank. A
frame may start only with a credit and with at least one fabric word in the
TX skid. If the fabric falls behind inside a frame the link sends gaps, never
idle words. Resync words carry ``swaps`` = 0. The credits are
``2 - (frames started - far swaps)`` modulo 256, where far swaps is the
``swaps`` field of the last good control word received on lane 0. Because
every control word carries the running count, a lost or corrupted word costs
at most the time to the next good word, never a credit.

Resync
------

Resync restarts all eight links of the chip together. It starts on a core
reset, on a write of the top's resync command, at the start of MBIST, and
when any running link receives a resync word with ``ready`` = 0. While in
resync a link:

1. drops its frame banks' contents, elastic buffers, TX skid and token, and
   its credit and frame counts return to their start values;
2. sends resync words with ``ready`` = 0 for as long as the top holds
   ``sync_hold`` high, and until it has received a resync word from the far
   chip;
3. then sends resync words with ``ready`` = 1;
4. leaves resync when it sends ``ready`` = 1 and receives either a resync
   word with ``ready`` = 1 or any good normal control word.

A far resync word counts for step 2 only if it arrives at least 64
cycles after ``sync_hold`` has dropped, and each lane accepts words again only
from its own first such resync word. The quiet time lets the words that the
far chip sent before it saw our resync drain off the link, for one-way delays
up to 20 cycles with 24 words of lane skew. In the running state a resync word with
``ready`` = 1 is ignored, since the far chip keeps sending them until it sees
ours, and so is a resync word with ``ready`` = 0 in step 3. The receive path
is open again from step 3, so errors are judged from there. The top holds ``sync_hold`` for 8 cycles after any
resync cause, so all eight links flush before any leaves. Swaps and
``fab_dclk_en`` stay low until all eight links have left resync, and
``fab_resync`` is high from the resync cause until then.

Errors
------

A receive error stops the emulation without replay. The link clears its
token and raises no further one, so swaps and ``fab_dclk_en`` stop, and a
sticky flag is set in its STATUS register. Only the causes of the first
error cycle are flagged. The flags and the occupancy high-water mark stay
until software clears them through CONTROL, also across a resync. The link keeps sending control
words with its ``swaps`` count, and stops starting frames once the far
chip's swaps stop. Only a resync clears the stop. ``check_error`` alone does
not stop the link.

Link partition ports
--------------------

============================== ===== ======= =================================
port                           dir   edge    meaning
============================== ===== ======= =================================
``lane_rx_data[255:0]``        in    south   lane n in bits 64n+63:64n
``lane_rx_ctrl[3:0]``          in    south   control word
``lane_rx_valid[3:0]``         in    south   word present
``lane_tx_data[255:0]``        out   south   as receive
``lane_tx_ctrl[3:0]``          out   south
``lane_tx_valid[3:0]``         out   south
``fab_rx_data[255:0]``         out   north   slot word to the fabric
``fab_rx_valid``               out   north
``fab_rx_last``                out   north   slot 63 of the frame
``fab_rx_ready``               in    north
``fab_tx_data[255:0]``         in    north   slot word from the fabric
``fab_tx_valid``               in    north
``fab_tx_ready``               out   north
``fab_resync``                 out   north   link in resync
``sync_token``                 out   north   holds a complete good frame
``sync_swap``                  in    north   one-cycle swap pulse
``sync_hold``                  in    north   hold the link in resync
``sync_resync_request``        out   north   one-cycle pulse: far resync seen
``sync_running``               out   north   link has left resync
``mbist_enable``               in    north   collars own the macros
``mbist_write``                in    north   write all six macros
``mbist_read``                 in    north   read and compare
``mbist_address[5:0]``         in    north
``mbist_data``                 in    north   data background bit
``mbist_clear``                in    north   clear fail bits
``mbist_fail[5:0]``            out   north   sticky fail, per macro
``ring_in_data[7:0]``          in    west
``ring_in_valid``              in    west
``ring_out_data[7:0]``         out   east
``ring_out_valid``             out   east
``scan_in[3:0]``               in    north   chains (stitched after synthesis)
``scan_out[3:0]``              out   north   tied low in RTL
``scan_en``                    in    north   shift
``test_mode``                  in    north   scan test
``clk_core``                   in    north   middle of the edge
``rst_core_n``                 in    north   synchronous
``clk_ring``, ``rst_ring_n``   in    west    upper end
============================== ===== ======= =================================

``mbist_fail`` bits are, in order, elastic buffers of lanes 0 to 3, then
banks 0 and 1.

The partition has four scan chains of equal length. Each ends on a lockup
latch, so ``scan_out`` changes just after the falling edge of ``clk_core``,
and it is meaningful only while shifting. At the top, chain 4l+c runs from
``scan_in[4l+c]`` through the top flops above link l and a lockup latch into
link l's chain c, whose ``scan_out[c]`` is the top's ``scan_out[4l+c]``. The
chains are described in *Duddon-LDU scan chains*.

Top ports
---------

Link l, lane n sits at index 4l+n, data bits 64(4l+n)+63 down to 64(4l+n).
Fabric ports of link l use bits 256l+255 down to 256l and index l.

============================== ===== ======= =================================
port                           dir   edge    meaning
============================== ===== ======= =================================
``lane_rx_data[2047:0]``       in    south
``lane_rx_ctrl[31:0]``         in    south
``lane_rx_valid[31:0]``        in    south
``lane_tx_data[2047:0]``       out   south
``lane_tx_ctrl[31:0]``         out   south
``lane_tx_valid[31:0]``        out   south
``fab_rx_data[2047:0]``        out   north
``fab_rx_valid[7:0]``          out   north
``fab_rx_last[7:0]``           out   north
``fab_rx_ready[7:0]``          in    north
``fab_tx_data[2047:0]``        in    north
``fab_tx_valid[7:0]``          in    north
``fab_tx_ready[7:0]``          out   north
``fab_dclk_en``                out   north   one-cycle design-clock enable
``fab_resync``                 out   north   restart both directions
``ring_in_data[7:0]``          in    west
``ring_in_valid``              in    west
``ring_out_data[7:0]``         out   west
``ring_out_valid``             out   west
``tck``, ``tms``, ``tdi``      in    west
``trst_n``                     in    west
``tdo``, ``tdo_oe``            out   west    change on the falling edge of TCK
``scan_in[31:0]``              in    north   above each link
``scan_out[31:0]``             out   north
``scan_en``, ``test_mode``     in    west
``clk_core``, ``clk_ring``     in    west
``rst_core_n``, ``rst_ring_n`` in    west
============================== ===== ======= =================================

Fabric interface
----------------

Both directions use valid/ready: a word moves in a cycle where both are
high. Receive words leave in frame order, slot 0 first, with ``fab_rx_last``
on slot 63. Transmit words are taken in slot order, 64 to a frame.

``fab_dclk_en`` pulses once for design cycle n, after slot 63 of frame n has
been taken (``fab_rx_valid`` and ``fab_rx_ready`` with ``fab_rx_last``) on
all eight links. If the fabric is slow on one link the pulse waits for it, so
the fabric never steps on values that have not all arrived. The first pulse
after resync is for frame 0. While one link's fabric port is stalled, the
others go on delivering, up to two frames beyond the one whose pulse is
pending, so the fabric must hold two received frames per link beyond the
one it evaluates.

``fab_resync`` is high from the start of a resync until all eight links
have left it. In every cycle in which it is high, ``fab_rx_valid`` and
``fab_tx_ready`` are low (they fall no later than the cycle in which it
rises), and the fabric slices and TX skids are empty. When it falls, both
directions restart at slot 0 of frame 0, so the fabric must drop any part of
a frame that it had sent or taken.

At full rate the fabric may hold ``fab_rx_ready`` low for one cycle in every
frame without loss of throughput (see *Duddon-LDU specification*, fabric
stall bound). Longer stalls delay the token, the swap and, through the
credits, the far chip's next frame, so throughput drops but nothing is lost.
Bursts of up to 20 cycles on top of that lose no data. A stall long enough
to fill an elastic buffer ends in an ``overrun`` error.

Synchronizer interface
----------------------

Between the top's ``ldu_cycle_sync`` and each partition, all registered at
both ends:

* ``sync_token`` is high while the link holds at least one complete, good
  frame that has not been swapped. It is set on the edge that writes the
  frame's last slot.
* The top ANDs the eight tokens and registers the result. A one-cycle
  ``sync_swap`` then reaches every link, which clears one pending frame.
  The top ignores the tokens in the swap cycle and the four cycles after
  it, so swaps are at least six cycles apart.
* A link drops ``sync_running`` within two cycles of ``sync_hold`` at its
  input. ``sync_hold`` stays high for 8 cycles after the last cycle of any
  resync cause, and throughout MBIST.
* A swap that arrives while the previous frame is still streaming is queued
  and the stream of the new frame starts right after slot 63 of the old one.
* The link's receive side returns one credit (its ``swaps`` count rises by
  one) on each swap.

MBIST command interface
-----------------------

``ldu_mbist_ctrl`` drives the ``mbist_*`` inputs of all links from a
register, and each partition registers them again at its input. A read
compares the word read from each macro with ``{N{mbist_data}}`` two cycles
after the command reaches the partition's input register, and sets the
macro's fail bit on a mismatch. ``mbist_clear`` clears all six fail bits.
The collars give the macros to MBIST only while ``mbist_enable`` is high,
and the controller raises it only while ``sync_hold`` holds every link in
resync, so no frame is ever in a macro that MBIST writes. A MBIST request
during traffic starts a resync, and the test runs inside it.

Ring
----

The ring is 8 bits wide with a valid, on ``clk_ring``. It enters the top on
the west edge, passes the top's node (hop 0), then links 0 to 7 (hops 1 to
8), and returns to ``ring_out`` on the west edge. A packet is six bytes on
six consecutive cycles with ``valid`` high, and packets are separated by at
least one cycle with ``valid`` low.

====== ===================================================
byte   content
====== ===================================================
0      ``{op[1:0], hop[5:0]}``
1      register address
2 to 5 data, least significant byte first
====== ===================================================

``op`` is 0 for a read request, 1 for a write request, 2 for a read
response and 3 for a write acknowledge. A node that receives a request with
``hop`` = 0 carries it out and passes on the response (read data in bytes 2
to 5, the written data in a write acknowledge) with ``hop`` = 0. A request
with ``hop`` > 0 leaves with ``hop`` - 1. Responses pass unchanged. Every
node adds one ``clk_ring`` cycle, and the return path along the strip adds
three, so a packet takes 12 ``clk_ring`` cycles from ``ring_in`` to
``ring_out``. A request whose ``hop`` is beyond the last node returns as a
request. A write takes effect on byte 5, so a packet cut short writes
nothing. Packets may also follow each other with no idle cycle.

A write of CONTROL reaches the core side as one pulse per bit set, about four
``clk_ring`` cycles later. A second write that arrives while the first is
still crossing updates CONTROL but sends no pulse. STATUS and COUNT are
refreshed about every six ``clk_ring`` cycles.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.

=========== ======= ====================================================
instruction code    data register
=========== ======= ====================================================
IDCODE      4'h1    32 bits, 32'h1DD0_1001 (reset instruction)
MBIST_CTRL  4'h8    2 bits ``{clear, start}``, captures 00: Update-DR with
                    start = 1 starts a test, with clear = 1 clears done.
                    Both are ignored while a test runs
MBIST_STAT  4'h9    50 bits ``{busy, done, fail[47:0]}``, fail bit 6l+m
                    is link l's macro m
BYPASS      4'hF    1 bit (all other codes too)
=========== ======= ====================================================

``tdo`` and ``tdo_oe`` change on the falling edge of ``tck``. ``tdo_oe`` is
high only in Shift-IR and Shift-DR. The fail bits read 0 until ``done`` is
set. A test takes about 690 ``clk_core`` cycles: the hold, 640 March C-
commands (six elements over 64 words) and the drain of the last compares.

Read and write meeting on one resource
--------------------------------------

============================================ ==================================
case                                         outcome
============================================ ==================================
ring write to a register in the cycle the    the core-side update wins for
core side updates the same status bit        status bits; a write only clears
                                             sticky flags through CONTROL
swap that arrives while the previous frame   queued, the new stream starts
is still streaming                           after slot 63 of the old one
first slot of frame k+2 while bank k mod 2   the write side stalls, the words
is still streaming frame k                   wait in the elastic buffers
                                             (checked at the bank write stage
                                             against the bank state at the
                                             start of the cycle; the slot
                                             pipeline holds)
resync cause while a resync runs             all eight links start the resync
                                             again, and ``sync_hold`` stays
                                             high for 8 cycles after the last
                                             cause
MBIST request during traffic                 a resync starts, MBIST runs
                                             inside it, a resync handshake
                                             follows
resync cause during MBIST                    the test completes, the resync
                                             follows it
fabric transmit word during resync           not taken (``fab_tx_ready`` = 0)
two ring packets to one node                 carried out in ring order
============================================ ==================================
