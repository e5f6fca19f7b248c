Duddon-LDU interface
====================

Duddon-LDU has three clocks, asynchronous to each other, and every port
belongs to one of them. The top ``duddon_ldu`` holds eight link partitions
``ldu_link`` side by side, so the lane and fabric ports of the top are the
partitions' ports eight times over, through one register slice per link and
direction on the fabric side. This document gives what is seen at the ports
of both levels, and the outcome wherever two requests can meet on one
resource. The ring's registers are in *Duddon-LDU register map*, and what
the chip must drive and load them with in *Duddon-LDU integration notes*.
Times are in cycles of ``clk_core`` unless a clock is named.

Clocks and modes
----------------

========== =================== ========= ====================================
clock      period (func,       period    ports in its domain
           capture, mbist)     (shift)
========== =================== ========= ====================================
clk_core   1.0 ns              10 ns     lanes, fabric, scan, synchronizer,
                                         MBIST commands
clk_ring   5.0 ns              10 ns     ring
tck        20 ns               20 ns     TAP (top only)
========== =================== ========= ====================================

Each level is timed in four modes, set by case analysis on the pins below.
At the top, ``mbist_enable`` is the partitions' input pin, driven by the
MBIST controller.

======= ============ ============== ================
mode    ``scan_en``  ``test_mode``  ``mbist_enable``
======= ============ ============== ================
func    0            0              0
shift   1            1              free
capture 0            1              free
mbist   0            0              1
======= ============ ============== ================

Top ports
---------

Link l, lane n sits at index 4l+n, data bits 64(4l+n)+63 down to 64(4l+n).
The fabric ports of link l use bits 256l+255 down to 256l and index l. The
column "in reset" gives an output's value while the logic behind it is in
reset. Every input is ignored then.

============================== === ========== ===== ========== ==============================
port                           dir domain     edge  in reset   meaning
============================== === ========== ===== ========== ==============================
``lane_rx_data[2047:0]``       in  clk_core   south            lane words from the PHY
``lane_rx_ctrl[31:0]``         in  clk_core   south            control word
``lane_rx_valid[31:0]``        in  clk_core   south            word present
``lane_tx_data[2047:0]``       out clk_core   south resync     lane words to the PHY
                                                    word
``lane_tx_ctrl[31:0]``         out clk_core   south 0
``lane_tx_valid[31:0]``        out clk_core   south 0
``fab_rx_data[2047:0]``        out clk_core   north not reset  slot word to the fabric
``fab_rx_valid[7:0]``          out clk_core   north 0
``fab_rx_last[7:0]``           out clk_core   north 0          slot 63, only with valid
``fab_rx_ready[7:0]``          in  clk_core   north
``fab_tx_data[2047:0]``        in  clk_core   north            slot word from the fabric
``fab_tx_valid[7:0]``          in  clk_core   north
``fab_tx_ready[7:0]``          out clk_core   north 0
``fab_dclk_en``                out clk_core   north 0          one cycle per design cycle
``fab_resync``                 out clk_core   north 1          chip-wide resync
``ring_in_data[7:0]``          in  clk_ring   west
``ring_in_valid``              in  clk_ring   west
``ring_out_data[7:0]``         out clk_ring   west  0
``ring_out_valid``             out clk_ring   west  0
``tck``                        in  clock      west             TAP clock
``tms``, ``tdi``               in  tck        west
``trst_n``                     in  async      west             TAP reset, asynchronous clear
``tdo``                        out tck (fall) west  0
``tdo_oe``                     out tck (fall) west  0          high in Shift-IR and Shift-DR
``scan_in[31:0]``              in  clk_core   north            chain 4l+c above link l
``scan_out[31:0]``             out clk_core   north            strobed only while shifting
``scan_en``, ``test_mode``     in  static     west             scan shift, scan test
``clk_core``, ``clk_ring``     in  clock      west
``rst_core_n``, ``rst_ring_n`` in  async      west             active low
============================== === ========== ===== ========== ==============================

The resync word that the lanes carry in reset is ``64'h5000_0096_0000_0000``
on every lane, from the second cycle of the reset on. ``fab_rx_data`` comes
from register slices without reset, so it keeps its last value and is
unknown after power-up until the first word.

Link partition ports
--------------------

============================== === ======== ===== ========== ==============================
port                           dir domain   edge  in reset   meaning
============================== === ======== ===== ========== ==============================
``lane_rx_data[255:0]``        in  clk_core south            lane n in bits 64n+63:64n
``lane_rx_ctrl[3:0]``          in  clk_core south
``lane_rx_valid[3:0]``         in  clk_core south
``lane_tx_data[255:0]``        out clk_core south resync
                                                  word
``lane_tx_ctrl[3:0]``          out clk_core south 0
``lane_tx_valid[3:0]``         out clk_core south 0
``fab_rx_data[255:0]``         out clk_core north not reset
``fab_rx_valid``               out clk_core north 0
``fab_rx_last``                out clk_core north 0          only with ``fab_rx_valid``
``fab_rx_ready``               in  clk_core north
``fab_tx_data[255:0]``         in  clk_core north
``fab_tx_valid``               in  clk_core north
``fab_tx_ready``               out clk_core north 0
``fab_resync``                 out clk_core north 1          this link in resync
``sync_token``                 out clk_core north 0          holds a complete good frame
``sync_swap``                  in  clk_core north            one-cycle swap pulse
``sync_hold``                  in  clk_core north            hold the link in resync
``sync_resync_request``        out clk_core north 0          one-cycle pulse, far resync
``sync_running``               out clk_core north 0          link has left resync
``mbist_enable``               in  clk_core north            collar owns the macros
``mbist_write``                in  clk_core north            write command
``mbist_read``                 in  clk_core north            read and compare command
``mbist_address[5:0]``         in  clk_core north
``mbist_data``                 in  clk_core north            data background bit
``mbist_clear``                in  clk_core north            clear fail bits
``mbist_fail[5:0]``            out clk_core north 0          sticky fail per macro
``ring_in_data[7:0]``          in  clk_ring west
``ring_in_valid``              in  clk_ring west
``ring_out_data[7:0]``         out clk_ring east  0
``ring_out_valid``             out clk_ring east  0
``scan_in[3:0]``               in  clk_core north
``scan_out[3:0]``              out clk_core north            after the falling edge
``scan_en``, ``test_mode``     in  static   north
``clk_core``                   in  clock    north            middle of the edge
``rst_core_n``                 in  clk_core north            synchronous, active low
``clk_ring``, ``rst_ring_n``   in  clk_ring west             upper end, synchronous reset
============================== === ======== ===== ========== ==============================

``mbist_fail`` bits are the elastic buffers of lanes 0 to 3, then banks 0
and 1. ``fab_rx_last`` is not cleared by a resync, which is why the top masks
it with ``fab_rx_valid``. The partition's ``fab_resync`` is left open at the
top, where the chip-wide one of the cycle synchronizer replaces it. Each
partition chain ends on a lockup latch, so ``scan_out`` changes just after
the falling edge of ``clk_core`` (*Scan chains*, Clock domains and lockup
latches).

Port timing
-----------

These are the input and output delays of the sign-off constraints, in ps,
as -max / -min. Every delay counts from the mean clock arrival at the
level's own registers, to which the constraints refer through the register
nearest that mean, so the chip's side of a port is timed from the clock edge
at those registers. The clock uncertainty is 30 ps for setup and 8 ps for
hold in every mode. The insertion delays are in *Duddon-LDU integration
notes*, Clock insertion delays.

Top:

============================================ =========== =============== ===============
ports                                        clock edge  func, capture,  shift
                                                         mbist
============================================ =========== =============== ===============
``lane_rx_*``                                clk_core    in 350 / 0      in 350 / 0
``lane_tx_*``                                clk_core    out 350 / 0     out 350 / 0
``fab_tx_data``, ``fab_tx_valid``,           clk_core    in 500 / 0      in 500 / 0
``fab_rx_ready``
``fab_rx_data``, ``fab_rx_valid``,           clk_core    out 500 / 0     out 500 / 0
``fab_rx_last``, ``fab_tx_ready``,
``fab_dclk_en``, ``fab_resync``
``ring_in_*``                                clk_ring    in 2250 / 0     in 2250 / 0
``ring_out_*``                               clk_ring    out 2250 / 0    out 2250 / 0
``tms``, ``tdi``                             tck rise    in 10000 / 0    in 10000 / 0
``tdo``, ``tdo_oe``                          tck fall    out 10000 / 0   out 10000 / 0
``scan_in``                                  clk_core    in 400 / 0      in 4000 / 0
``scan_out``                                 clk_core    not timed       out 4000 / 0
``scan_en``, ``test_mode``                   clk_core    constant        constant
``rst_core_n``                               none        1000 to its     1000
                                                         synchronizer
``rst_ring_n``                               none        5000            5000
``trst_n``                                   none        10000           10000
============================================ =========== =============== ===============

The three resets have no input delay. Their wire to the first flop is bounded
by a maximum delay, with no hold or removal check, because ``rst_core_n`` and
``rst_ring_n`` are synchronized inside and ``trst_n`` must be released with
TMS high. ``scan_en`` and ``test_mode`` are held by case analysis in every
mode. Their constraint of 4000 / 0 against ``clk_core`` serves the flow only.

Link partition:

============================================ =========== =============== ===============
ports                                        clock edge  func, capture,  shift
                                                         mbist
============================================ =========== =============== ===============
``lane_rx_*``                                clk_core    in 410 / 0      in 410 / 0
``lane_tx_*``                                clk_core    out 410 / 0     out 410 / 0
``fab_tx_data``, ``fab_tx_valid``,           clk_core    in 200 / 0      in 200 / 0
``fab_rx_ready``
``fab_rx_data``, ``fab_rx_last``             clk_core    out 170 / 0     out 170 / 0
``fab_rx_valid``, ``fab_tx_ready``           clk_core    out 290 / 0     out 290 / 0
``sync_swap``, ``sync_hold``, ``mbist_*``    clk_core    in 450 / 0      in 450 / 0
inputs
``sync_token``, ``sync_resync_request``,     clk_core    out 380 / 0     out 380 / 0
``sync_running``, ``fab_resync``,
``mbist_fail``
``rst_core_n``                               clk_core    in 200 / 0      in 200 / 0
``rst_ring_n``                               clk_ring    in 200 / 0      in 200 / 0
``ring_in_*``                                clk_ring    in 2550 / 0     in 2550 / 0
``ring_out_*``                               clk_ring    out 2550 / 0    out 2550 / 0
``scan_in``                                  clk_core    in 520 / 0      in 5200 / 0
``scan_out``                                 clk_core    not timed       out 4200 / 0
``scan_en``, ``test_mode``                   clk_core    constant        constant
============================================ =========== =============== ===============

The partition's budgets are shares of the top's paths between a partition
pin and the top's registers at the middle of the strip or above the link.
Skew across the levels is not in them, and the flat timing of the assembled
top checks it. The scan delays are 52% and 42% of the ``clk_core`` period,
and ``scan_out`` is timed only in shift, because the tester strobes it only
while shifting.

Resets
------

At the top, ``rst_core_n`` and ``rst_ring_n`` are asynchronous. Each passes a
two-flop synchronizer in its own clock and then a three-stage register
pipeline, so the assertion and the release both reach the logic on the sixth
rising edge of the domain's clock after the pin changes, or the seventh if
the synchronizer resolves late. Until that edge the logic behind the ports
runs on, and from it the ports show the values of the "in reset" column.
After power-up the outputs are unknown until that edge, so each clock must
run while its reset is held. With ``test_mode`` = 1 the synchronizers are
bypassed and the pipeline alone remains, four edges. At ``ldu_link`` both
resets are synchronous. The first edge that samples a reset low resets the
logic, and the first that samples it high runs it. ``trst_n`` clears the TAP
asynchronously. The minimum length of each reset is given in *Duddon-LDU
integration notes*, Resets.

A reset of one domain alone leaves the other domains running:

================ ============================================================
reset alone      what the ports show
================ ============================================================
``rst_core_n``   The links, the cycle synchronizer, the fabric slices and the
                 MBIST controller are reset, and the lane and fabric outputs
                 take their reset values. When it ends every link starts a
                 resync, so the far chips resync too. The ring registers,
                 CONTROL among them, are kept. STATUS reads the last snapshot
                 taken before the reset and shows the core side's reset values within 16
                 ``clk_ring`` cycles of the pin rising. A running March C-
                 test is abandoned, and MBIST_STAT then reads busy = 0 and
                 done = 0. The TAP is not affected.
``rst_ring_n``   The ring nodes and the ring's return path are reset.
                 ``ring_out_valid`` is low, CONTROL is 0, and STATUS and
                 COUNT read 0 until the first snapshot. Traffic, the TAP and
                 MBIST are not disturbed.
``trst_n``       The TAP goes to Test-Logic-Reset with IDCODE in its
                 instruction register, ``tdo`` and ``tdo_oe`` go low and any
                 MBIST request not yet taken is dropped. A running test
                 completes and its result waits in ``clk_core``.
================ ============================================================

In the five cycles between the pin falling and the reset reaching the
logic, the fabric and lane ports still transfer normally. The resync that
follows the reset discards those words with everything else in flight.

The first access after a reset ends:

* The lane outputs carry resync words from the sixth edge, with
  ``lane_tx_valid`` high. Lane inputs count only after the resync's quiet
  time (see Resync).
* ``fab_tx_ready`` and ``fab_rx_valid`` stay low, and ``fab_resync`` high,
  until every link has completed its resync, so the fabric can make no
  transfer in the first cycle.
* A ring packet whose first byte enters on the seventh edge after
  ``rst_ring_n`` rises, or later, is carried out. One whose first byte
  enters on the sixth edge is carried out unless the synchronizer resolved
  late, in which case it is ignored whole. A packet that began earlier is
  ignored up to the next cycle with ``ring_in_valid`` low.
* The TAP stays in Test-Logic-Reset while TMS is high. The first rising edge
  of ``tck`` after ``trst_n`` rises must see TMS high.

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

After slot 63 the next control word always has ``end`` = 1. A sender with no
credit or no fabric data sends idle control words (no flag set) until it can
start the next frame. For 64 slot words per 66 cycles from every start
phase, the one-way delay from a lane output to the far chip's lane input,
lane skew included, must be at most 11 cycles (*Duddon-LDU specification*,
Link round trip).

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
[55:48]     ``swaps``: swaps of this chip's receive side since resync
            whose credit it has returned (see Credits), modulo 256,
            0 in resync words
[47:40]     ``number``: frame number of the frame that starts
            (``start`` = 1), else 0
[39:32]     ``check``: CRC-8 (x^8 + x^2 + x + 1, initial 0, bits 63
            down to 40 then 31 down to 0, most significant first)
[31:0]      ``crc``: CRC-32 of the frame that ends (``end`` = 1), else 0
=========== ======================================================

A control word whose check fails, or whose kind is neither code, is dropped
and sets the sticky ``check_error`` flag. It does not stop the link by
itself. A lost boundary or middle word shows as a framing error below, and a
lost ``swaps`` value is restored by the next good word.

The frame CRC is CRC-32 with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion, over the 64 slot words in
order, each fed from bit 255 down to bit 0.

Receive checks
~~~~~~~~~~~~~~

While a link runs, each of these stops it (see Errors):

============== ==========================================================
flag           condition
============== ==========================================================
``crc``        the computed CRC differs from the ``crc`` of the ending word
``number``     a starting frame's ``number`` is not the expected one
               (0 after resync, then +1 modulo 256)
``framing``    a slot word outside a frame, a middle word not after slot
               31, slot 32 without a middle word before it, a 65th slot,
               a control word without ``end`` after slot 63, or the four
               lanes disagree on where a frame starts
``overrun``    an elastic buffer write with all 64 entries occupied (the
               word is dropped, so occupancy never exceeds 64)
``skew``       one lane's write pointer is more than 24 words ahead of
               another's (lane skew limit)
``credit``     ``swaps`` from the far chip goes backwards, or would give
               more than two credits
============== ==========================================================

All four lanes write the same slot sequence, so they share one read pointer,
and a word is read once every lane holds it. The four frame-start flags must
agree at the read. The frame number and CRC are checked against each lane's
own copy, and all four must match. The CRC and the number of a frame are
both judged when its slot 63 is written into the bank. Far swaps and resync words are taken from
lane 0. A start word while a frame is open, other than one combined with its
end, is a framing error. Idle control words inside a frame are ignored, and
gaps are never written.

Credits
~~~~~~~

After resync each chip holds two credits on each link, one per far bank. A
frame may start only with a credit and with at least one fabric word in the
TX skid. If the fabric falls behind inside a frame the link sends gaps, never
idle words. The credits are ``2 - (frames started - far swaps)`` modulo 256,
where far swaps is the ``swaps`` field of the last good control word on lane
0. Because every control word carries the running count, a lost or
corrupted word costs at most the time to the next good word, never a credit.

The receive side returns the credit of each swap by raising its ``swaps``
count, but only while it has room for the frame that the credit lets the
far chip start. The room is counted on the earliest lane: the words in its
elastic buffer and the slot words in the two banks that the stream has not
yet read. While these are at most 96, the count rises in the cycle of the
swap. Otherwise the credit waits, and the count rises once the stream has
brought the words down to 96, one waiting credit a cycle. At full rate the
link holds one frame and the start of the next at a swap (66 words without
skew), so the credit leaves with the swap and the round trip of
*Duddon-LDU specification*, Link round trip, holds. A far chip that is
ahead of the swap, for example because the swap waited for a slower link,
gets its next credit only once enough of the streaming frame has been read,
32 words when it has already sent the whole next frame. The frame that the
credit releases then fits in the elastic buffers while the bank that it
needs drains.

Resync
------

Resync restarts all eight links of the chip together. It starts on a core
reset, on the top's resync command, at the start of MBIST, and when any
running link receives a resync word with ``ready`` = 0. While in resync a
link:

1. drops its frame banks' contents, elastic buffers, TX skid and token, and
   its credit and frame counts return to their start values,
2. sends resync words with ``ready`` = 0 for as long as the top holds
   ``sync_hold`` high, and until it has received a resync word from the far
   chip,
3. then sends resync words with ``ready`` = 1,
4. leaves resync when it sends ``ready`` = 1 and receives either a resync
   word with ``ready`` = 1 or any good normal control word.

A far resync word counts for step 2 only if it arrives at least 64 cycles
after ``sync_hold`` has dropped, and each lane accepts words again only from
its own first such resync word. At the lane ports this means that a far
resync word counts if the lane input register takes it on these edges or
later: after a core reset, the 71st edge after the first edge on which the
core logic runs, and in a resync that a far ``ready`` = 0 word started, the
76th edge after that word. The quiet time lets the words that the far
chip sent before it saw our resync drain off the link, for one-way delays up
to 20 cycles with 24 words of lane skew. In the running state a resync word
with ``ready`` = 1 is ignored, since the far chip keeps sending them until it
sees ours, and so is a resync word with ``ready`` = 0 in step 3. The receive
path is open again from step 3, so errors are judged from there.

The top holds ``sync_hold`` for 8 cycles after the last cycle of any resync
cause, so all eight links flush before any leaves. A link drops
``sync_running`` on the second edge after ``sync_hold`` reaches its input.
Swaps and ``fab_dclk_en`` stay low until all eight links have left resync.

``fab_resync`` is high from the resync cause until all eight links have
left resync. A running link acts on a far resync word with ``ready`` = 0 on
the second edge after its lane input takes it: it enters resync and pulses
``sync_resync_request``. If that edge comes k edges after the edge on
which the last link left resync, ``fab_resync`` falls for k cycles and then
rises for the new resync. For k of 1 or 2 the link's lanes carry resync
words already when it falls. ``fab_rx_valid`` and ``fab_tx_ready`` fall in the cycle in
which it rises, stay low while it is high, and ``fab_tx_ready`` rises in the
cycle in which it falls. The fabric slices and
TX skids are empty throughout. When ``fab_resync`` falls, both directions
restart at slot 0 of frame 0, so the fabric must drop any part of a frame
that it had sent or taken.

Errors
------

A receive error stops the emulation without replay. The link clears its
token and raises no further one, so swaps and ``fab_dclk_en`` stop, and a
sticky flag is set in its STATUS register. The link keeps sending control
words with its ``swaps`` count, and stops starting frames once the far
chip's swaps stop. Only a resync clears the stop. ``check_error`` alone does
not stop the link. A frame swapped before the stop still streams, and its
``fab_dclk_en`` pulse still comes. After a ``credit`` error the link goes on
taking the far ``swaps`` count from every good control word without judging
it, and its own frame starts are free to follow that count until the
resync.

Fabric interface
----------------

Both directions use valid/ready, and a word moves in a cycle where both are
high. Receive words leave in frame order, slot 0 first, with ``fab_rx_last``
on slot 63. An offered receive word stays on ``fab_rx_data``, with
``fab_rx_valid`` and ``fab_rx_last``, until it is taken, except in the cycle
in which ``fab_resync`` rises. Transmit words are taken in slot order, 64 to a frame.

``fab_dclk_en`` is high for one cycle per design cycle. The pulse for design
cycle n comes in the fourth cycle after the cycle in which slot 63 of frame
n was taken (``fab_rx_valid``, ``fab_rx_ready`` and ``fab_rx_last``) on the
last of the eight links. The first pulse after resync is for frame 0. When
several frames have been taken on every link, their pulses come in
consecutive cycles. While one link's fabric port is stalled, the others go
on delivering, up to two frames beyond the one whose pulse is pending, so
the fabric must hold two received frames per link beyond the one it
evaluates.

At full rate the fabric may hold ``fab_rx_ready`` low for one cycle in every
frame without loss of throughput (*Duddon-LDU specification*, Fabric stall
bound and elastic occupancy bound). Longer stalls delay the token, the swap
and, through the credits, the far chip's next frame, so throughput drops but
nothing is lost. Bursts of up to 20 cycles on top of that lose no data. The
bound holds for each link's ``fab_rx_ready`` on its own, so every port may
take its stall cycles and bursts at its own time, whatever the others do. A
stall long enough to fill an elastic buffer ends in an ``overrun`` error.

Synchronizer interface
----------------------

Between the top's cycle synchronizer and each partition, all registered at
both ends:

* ``sync_token`` is high while the link holds at least one complete, good
  frame that has not been swapped. It is set on the edge that writes the
  frame's last slot.
* The top ANDs the eight tokens and sends a one-cycle ``sync_swap`` to every
  link, which clears one pending frame. After a swap the top ignores the
  tokens for five cycles, so swaps are at least six cycles apart.
* A swap that arrives while the previous frame is still streaming is queued,
  and the stream of the new frame starts right after slot 63 of the old one.
* The link's receive side returns one credit (its ``swaps`` count rises by
  one) for each swap, in the cycle of the swap while it has room for the
  frame that the credit releases, else as soon as the stream has made that
  room (see Credits).
* ``sync_resync_request`` pulses for one cycle when the running link sees a
  far resync word with ``ready`` = 0, and the top takes it as a resync cause.
  The link acts on such a word on the second edge after its lane input
  takes it; what ``fab_resync`` then does when the last link has just left
  resync is given under *Resync* above.

MBIST command interface
-----------------------

The MBIST controller drives the ``mbist_*`` inputs of all links from one
register per link, and each partition registers them again at its input. A
read compares the word read from each macro with ``{N{mbist_data}}`` two
cycles after the command reaches the partition's input register, and sets
the macro's fail bit on a mismatch. ``mbist_clear`` clears all six fail
bits. The collars give the macros to MBIST only while ``mbist_enable`` is
high, and the controller raises it only while ``sync_hold`` holds every link
in resync, so no frame is ever in a macro that MBIST writes. With
``test_mode`` = 1 the collars hold the macros' functional enables low.

Ring
----

The ring is 8 bits wide with a valid, on ``clk_ring``. A packet is six bytes
on six consecutive cycles with ``valid`` high. Packets may follow each other
with no idle cycle.

====== ===================================================
byte   content
====== ===================================================
0      ``{op[1:0], hop[5:0]}``
1      register address
2 to 5 data, least significant byte first
====== ===================================================

``op`` is 0 for a read request, 1 for a write request, 2 for a read
response and 3 for a write acknowledge. A node that receives a request with
``hop`` = 0 carries it out and sends on the response with ``hop`` = 0: a
read response carries the register in bytes 2 to 5, and a write
acknowledge carries the data it was sent. A request with ``hop`` > 0 leaves
with ``hop`` - 1, and a response passes unchanged. A request whose ``hop``
is beyond the last node leaves ``ring_out`` as a request, its ``hop``
lowered by 9.

Every node holds each byte for one ``clk_ring`` cycle, and the return path
along the strip adds three, so a byte that enters ``ring_in`` in cycle n
leaves the top's ``ring_out`` in cycle n+12, whatever its hop. At
``ldu_link`` it leaves in cycle n+1. A cycle with ``valid`` low ends a
packet. The node passes on the bytes received so far, changed as it would
change the whole packet, and a write in it is not carried out. A packet cut by ``rst_ring_n`` leaves ``ring_out`` shorter than
six bytes or not at all, and the master must discard it.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register,
whose instructions and data registers are listed in *Duddon-LDU integration
notes*, MBIST through the TAP. It samples ``tms`` and ``tdi`` on the rising
edge of ``tck``. ``tdo`` and ``tdo_oe`` change on the falling edge, and
``tdo_oe`` is high only in Shift-IR and Shift-DR. ``tdo`` is driven in
every state, so the chip's pad must use ``tdo_oe``.
The block has no pads, so the boundary-scan instructions belong to the
chip's pad ring.

Requests that meet on one resource
----------------------------------

Cases at the registers are listed in *Duddon-LDU register map*, Requests
that meet on one register.

============================================ ==================================
case                                         outcome
============================================ ==================================
swap that arrives while the previous frame   queued, the new stream starts
is still streaming                           after slot 63 of the old one
first slot of frame k+2 while bank k mod 2   the write side stalls and the
is still streaming frame k                   words wait in the elastic
                                             buffers (checked at the bank
                                             write stage against the bank
                                             state at the start of the cycle)
resync cause while a resync runs             all eight links start the resync
                                             again, and ``sync_hold`` stays
                                             high for 8 cycles after the last
                                             cause
MBIST start during traffic                   a resync starts, March C- runs
                                             inside it, and the resync
                                             handshake follows the test
resync cause during MBIST                    the test completes, the resync
                                             follows it
MBIST start while a test runs                ignored
MBIST start and clear in one update          the test starts (start wins)
``rst_core_n`` during MBIST                  the test is abandoned
fabric transmit word during resync           not taken (``fab_tx_ready`` = 0)
fabric words in the five cycles before a     transferred, then discarded by
core reset reaches the logic                 the resync that follows
============================================ ==================================
