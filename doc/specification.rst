Duddon-LDU specification
========================

Duddon-LDU is the link deskew and cycle synchronizer of the logic-emulation
chip. Design nets that cross chips travel as virtual wires, time-slotted over
eight links, and one emulated design cycle moves as one 64-slot frame on every
link in each direction. The block receives each link's frame, checks it and
holds it in a frame bank. Once all eight links hold a complete frame it swaps
every link's bank, streams the frames to the fabric and raises the
design-clock enable. In the other direction it takes the fabric's slot words,
frames them and sends them out on the lanes.

The block is built in ASAP7 at 1.0 GHz in two levels. The link partition
``ldu_link`` (about 24,000 cells, 6 macros) is hardened once and placed eight
times. The top ``duddon_ldu`` (about 16,000 cells of its own logic) holds the
cycle synchronizer, the fabric register slices, the TAP, the MBIST controller
and the top node of the register ring. What is seen at the ports is given in
*Duddon-LDU interface*, and the ring's registers in *Duddon-LDU register
map*. This document gives the design behind them, the figures that
verification needs, and the floorplan, clocking, power and test plans.

Clocks, resets and modes
------------------------

========== ============================ ==========================================
clock      period                       domain
========== ============================ ==========================================
clk_core   1.0 ns (10 ns in scan shift) lanes, slot logic, fabric, synchronizer,
                                        MBIST
clk_ring   5.0 ns (10 ns in scan shift) register ring
tck        20 ns                        TAP (top only)
========== ============================ ==========================================

The three clocks are asynchronous to each other. Each domain has its own
active-low reset (``rst_core_n``, ``rst_ring_n``, ``trst_n``). The top passes
``rst_core_n`` and ``rst_ring_n`` through a two-flop ``ldu_reset_sync`` in
their own clock and then a three-stage register pipeline to the partitions,
so every flip-flop below uses a synchronous reset. ASAP7 has no scan flop
with an asynchronous reset, which is why we do it this way. The TAP is the
exception: its flops are not scanned and use an asynchronous clear on
``trst_n``. In scan test (``test_mode`` = 1) the synchronizers are bypassed
and the tester drives the resets straight from the ports.

The four timing modes are ``func``, ``shift`` (``scan_en`` = 1,
``test_mode`` = 1, 100 MHz), ``capture`` (at-speed, ``scan_en`` = 0,
``test_mode`` = 1) and ``mbist`` (March C- at 1.0 GHz). Every level is timed
in all four at SS (0.63 V, 100 C) and FF, with 5% OCV and 30 ps setup and
8 ps hold uncertainty.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain never disturbs another domain's state beyond what is
listed here.

* ``rst_core_n`` clears the links, the synchronizer, the fabric slices and
  the MBIST controller. Lane and fabric inputs are ignored and no port offers
  a transfer while it is low. When it ends, the chip starts a resync (see
  *Resync*), so the far chips resync too. The ring keeps its registers, and
  STATUS reads show the core side's reset values within 16 ``clk_ring``
  cycles. A ring command caught in the crossing is dropped, or was carried
  out before the reset took hold. It is never carried out twice or after
  the reset.
* ``rst_ring_n`` clears the ring nodes and their ring-side registers.
  Traffic goes on. A command that the core side had not taken
  yet is dropped.
* ``trst_n`` puts the TAP in Test-Logic-Reset and clears its instruction and
  MBIST control registers. A running March C- test finishes, and its result
  waits in the core domain for the next read.

Each reset must stay asserted for at least the time below, with its clock
running.

============= ========= ====================================================
reset         minimum   derivation
============= ========= ====================================================
rst_core_n    40 ns     2 synchronizer stages, 3 pipeline stages and the
                        deepest core pipeline (12 stages) take 17 ns to
                        clear. The ring node's snapshot handshake then needs
                        4 ``clk_ring`` cycles (20 ns) to see the core side
                        idle. 37 ns, rounded up.
rst_ring_n    40 ns     8 ``clk_ring`` cycles: 2 synchronizer stages,
                        3 pipeline stages, one cycle to clear every node's
                        6-byte packet register, 2 cycles of margin.
trst_n        1 ns      asynchronous clear, no clock needed. The clear pulse
                        of the ASAP7 flops needs well under 100 ps.
============= ========= ====================================================

Link partition
--------------

================ ==============================================================
unit             function
================ ==============================================================
ldu_lane_rx (x4) lane input register. Control words are taken off at the write
                 side and only slot words enter the 64x64 elastic buffer, with
                 a frame-start flag in a 64 x 1 flop column beside it.
ldu_deskew       starts the four read pointers together once every lane has
                 seen the frame start, flags skew beyond 24 words
ldu_slot_rx      CRC-32 and frame number checks, bank writes, token, queued
                 swap and the stream to the fabric
ldu_crc32        256 bits a cycle, used by receive and transmit
ldu_tx_framer    TX skid buffer (``TX_SKID_DEPTH`` words), boundary, middle and
                 ending control words, striping over four lanes
ldu_credit       swaps count sent, far swaps count received, credit check
ldu_mbist_collar muxes in front of the six macros, read compare, sticky fail
                 bit per macro
ldu_ring_node    ring hop, the link's registers, handshakes into ``clk_core``
================ ==============================================================

A frame is 66 lane cycles at full rate: a boundary control word, slots 0 to
31, a middle control word and slots 32 to 63 (*Duddon-LDU interface*, Lane
format). Every control word carries the running ``swaps`` count and a CRC-8
``check``. Because the buffers hold only slot words, 64 reads serve a
66-cycle frame, and the spare cycles are what drains a backlog.

Receive path
~~~~~~~~~~~~

With lanes aligned a lane word reaches its frame bank 8 cycles after the
partition port: input register, elastic write, elastic read, then five
stages (aligned word, the slot word's own CRC, the fold into the running
CRC, the bank address, the bank write) with delay registers on the slot
path to match. Frame k is written into bank k mod 2. Counted from the clock
edge on which the input register takes the word, as the partition's bench
counts it, the bank write comes 7 cycles later.

The token flop is set on the same clock edge that writes slot 63. Calling
that edge t, the swap runs as follows:

======= ===========================================================
edge    event
======= ===========================================================
t       slot 63 written, ``sync_token`` set
t+1     top AND of the eight tokens registered (enable register)
t+2     partition swap register, ``swaps`` count +1
t+3     bank select: the swap (3 of the 4 cycles allowed)
t+4     first read of the swapped bank, then one read a cycle
======= ===========================================================

The top ignores the tokens in the swap cycle and the four after it, so swaps
are at least six cycles apart and a token that has not yet dropped is never
counted twice.

The bank written next is the one that frame k-1 still streams from. At full
rate frame k+1's first slot reaches the bank write stage at t+2, and frame
k-1's last read happens at t+1 when its own token was on time. So the token
on the last write edge and the 3-cycle swap leave exactly one spare cycle,
and that cycle is the whole fabric stall margin below. A first slot is never
written before its bank has drained. The check is made at the bank write
stage, in the cycle the write would happen, and while it fails the whole
slot pipeline from the elastic read to the bank write holds. Making the
check at the elastic read instead, six cycles early, stalls every frame at
full rate (the pipeline model and the reference model show this).

Tokens, swaps and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

``sync_token`` is high while the link holds a complete, CRC-good frame with
the expected number that has not been swapped. At most two frames can be
pending. Each ``sync_swap`` clears one. A swap that arrives while the
previous frame still streams is queued, and the new stream starts right
after slot 63 of the old one, so no swap is ever lost.

Each chip starts a resync holding two credits per link, one per far bank. A
frame may start only with a credit. The credits are
``2 - (frames started - far swaps)`` modulo 256, with far swaps taken from
the last good control word. The ``swaps`` count rises once for every swap
(when, is given below) and goes out in every control word, so it leaves at
least every 33 cycles at full rate. While our transmit side sends gaps
inside a frame, the count waits too. So a transmit fabric that falls behind
also delays the far chip's credits and can lower the receive rate. A
corrupted control word fails its CRC-8 check and is dropped. That costs
only the time to the next good word, never a credit. A count that goes
backwards or would give more than two credits sets the ``credit`` error.

A credit comes back at the swap, before the bank has drained, but only
when the link has room for the frame it releases. Frame k+2 can therefore
arrive while frame k still streams from its bank, and its words wait in
the elastic buffers (the backlog). The room is counted in words on the
earliest lane: the occupancy of that lane's elastic buffer, as the
high-water mark reads it, plus the slot words in the two banks that the
stream has not yet read. A swap raises the ``swaps`` count in its own cycle
while this count is at most 96 (``ROOM_LIMIT`` of ``ldu_credit``). Otherwise
the swap is owed, and the count rises in the first cycle in which the
stream has brought the count down to 96, by one owed swap a cycle. At full rate the link holds one frame in its bank and the first
words of the next, up to 66 words at the swap without skew and about 90
with 24 words of skew, so the count rises with the swap and the round
trip below is unchanged.

The limit matters when the far chip is ahead of our swap, because the
chip-wide swap waited for a slower link, for a fabric stall or for a far
transmitter that fell behind. Frame k+1 has then arrived already and the
link holds 128 words, so the credit for frame k+2 waits until 32 words of
frame k have streamed. A credit given at the swap itself would let the far
chip start frame k+2 about 8 cycles later at a one-way delay of 0, and
nearly all of that frame would then wait in the elastic buffers while
frame k streams. The bounds on the backlog are given below.

Fabric and design cycle
~~~~~~~~~~~~~~~~~~~~~~~

Each link streams its swapped frames to the fabric in order over
valid/ready, with ``fab_rx_last`` on slot 63. ``fab_dclk_en`` pulses for
frame n only after slot 63 of frame n has been taken on all eight links.
Note that a fast link can stream the whole of frame n+1 before that pulse
(its swap needs only the other links' tokens for n+1). A slow link's bank
is free once its last words have left for the output queue and the fabric
slice, up to four words, so with a long stall at the slow link's fabric port
a fast link can even deliver frame n+2 before the pulse for n. The fabric
must therefore accept two frames ahead per link, and the synchronizer counts
up to three delivered frames per link. The message model, which holds the
last words in the bank, checks the one-frame case only.

Resync
~~~~~~

Resync always restarts all eight links of a chip together. A resync of one
link alone would restart that link at frame 0 while the others carry on, and
the synchronizer would then combine frames of different design cycles. The
causes, the handshake and the quiet time are given in *Duddon-LDU interface*,
Resync. The top holds ``sync_hold`` for 8 cycles after the last cause, and
swaps and ``fab_dclk_en`` stay low until all eight links have left resync.
``fab_resync`` is high meanwhile, and both fabric directions restart at
slot 0 of frame 0 when it falls, with TX skids and slices flushed.

A far resync word counts only if it arrives at least 64 cycles after
``sync_hold`` drops. Without this quiet time, a word that the far chip sent
before it saw our new resync (for example a ``ready`` = 1 word of a
handshake that was just finishing) completes our new handshake, and we
leave resync while the far chip still runs its old session. The message
model found exactly this (see *Protocol models*). The quiet time covers one
way delays up to 20 cycles with 24 words of lane skew, well beyond the
supported 11 cycles below.

Errors
~~~~~~

There is no replay. A CRC error, a wrong frame number, a framing error, an
elastic overrun, skew beyond 24 words or an impossible credit count stops
the emulation: the link drops its token and raises no other, so swaps and
``fab_dclk_en`` stop, and a sticky flag is set in STATUS. Only a resync
clears the stop. A failed ``check`` alone only sets ``check_error``.

Link round trip
---------------

A credit has to cross the link and back in time for frame k+2 to follow
frame k+1 without a gap. The loop, in cycles of ``clk_core``, with d the
one-way delay from our lane port to the far lane port (latest lane, skew
included; d = 0 is a direct wire, on which a word that one chip's lane
output register launches on an edge is taken by the other chip's lane input
register on the next edge):

=========================================================== =========
step                                                        cycles
=========================================================== =========
far start word of frame k to its slot 63 at our lane port   65 + d
lane port to bank write of slot 63                          8
token to swap, and ``swaps`` count on our lane port         5
wait for our next control word                              w, 0 to 32
our lane port to the far lane port                          d
far control word to our start word on the lane port         5
=========================================================== =========

Frame k+2 may start 132 cycles after frame k, so 2d + w must stay within
49 cycles in both directions at once. With both chips at full rate the two
waits are tied, ``w(A) + w(B)`` being fixed modulo 33 by d, and a late
credit only moves the phase along that line. The worst start phase has
w = 32 in one direction.

The reference model's two-chip cycle run, with the split of the loop above
(13 cycles from slot 63 at the lane port to the ``swaps`` count on the lane
port, 5 from a far control word to the start word), swept d from 1 to 40
over all 66 start phases of the second chip, with one link and with eight:

========= ====================== =========================================
d         phases at full rate    behaviour
========= ====================== =========================================
1 to 8    66 of 66               periodic from the first frame
9 to 11   66 of 66               frame 2 starts late once, up to 5 cycles
12        38 of 66               the others lock into a slow mode
13        34 of 66
16        22 of 66
20        6 of 66
21        2 of 66
22 to 40  0 of 66
========= ====================== =========================================

The supported one-way delay is therefore d = 11 cycles, a link round trip of
22 cycles (22 ns), with the slowest lane and all eight links included.
Within it a link reaches 64 slot words per 66 cycles in both directions from
every start phase, after at most one late frame start. Past it the chips can
lock into a slow mode and never leave it. Every cycle taken out of the loop
adds half a cycle to d. The sum of the loop alone does not decide the limit:
where its two waits fall in the frame decides it too. With a split of 14 and
4, which has the same sum, the same sweep reaches full rate from every phase
up to d = 12. The sweep is repeated with::

   python3 model/ldu_system.py --delays 1:41
   python3 model/ldu_system.py --delays 1:41 --links 8

With a credit carried only in the boundary word (every 66 cycles), two chips
that start together never reach full rate: the credit always misses the next
header, and since both chips slow down alike the phase never moves. The
middle control word halves the wait, which is what makes the figures above
possible.

Fabric stall bound and elastic occupancy bound
----------------------------------------------

At full rate the fabric may hold ``fab_rx_ready`` low for 1 cycle per frame,
sustained, without loss of throughput, and may save these cycles up into
bursts of up to 20 cycles with no loss of data. The bound holds for each
link's ``fab_rx_ready`` on its own, so the eight ports may use it at
different times. The spare cycle per frame is that of the receive path: the
middle control word gives the elastic buffer one spare read before slot 63,
which drains one stall cycle per frame and keeps the token on time. This
needs the planned 3-cycle swap. With the swap at its 4-cycle limit (or the
token one cycle late) the link still runs at full rate but has no stall
margin left. At 2 cycles per frame the token is late by one cycle each
time, and the credits slow the far transmitter down.

The occupancy of the earliest lane's buffer must stay within the 64
entries. Because the credit's room is counted on that lane (see Tokens,
swaps and credits), lane skew, the backlog that a late chip-wide swap
leaves and the words of a far chip that is ahead all fall under one limit,
and the budget has these terms:

=========================================================== =======
term                                                        words
=========================================================== =======
``level + unread`` at most when a credit goes out           96
less the frame that streams before the released frame's     -64
bank is free
register lag less the fastest credit loop                   0
fabric burst after the credit has gone out                  20
1 stall cycle per frame, not yet drained                    1
total                                                       53
=========================================================== =======

The register lag (``level`` three cycles, ``room`` one) and the fastest
loop from our count to the far start word at our lane port cancel. The
pipeline model below proves 55 for the worst case it covers (24 words of
skew, bursts of 20 and the other links late without bound), 2 words above
this sum. An ``overrun`` is judged on the accumulated occupancy, that is a
write to a lane buffer whose 64 entries are all taken.

Within the supported delay (d at most 11 cycles, skew included) a link
holds at most 66 words at a swap plus its skew, so the limit never holds a
credit back at full rate, and the round trip and its sweep are those of
*Link round trip*. Beyond it, where a link's latest lane is more than 11
cycles away, early links can hold more than 96 words at full rate, the
rule then delays credits that full rate would need, and the links can lock
into a slow mode. With link 1 at d = 12, the others at 0 and one lane of
every link 24 words late, the reference model gives 49.4 to 49.5 slot
words per 66 cycles from every one of 16 start phases, with no stalls (a
count rising at every swap gave 62.0 there in all 16, and no overrun with
the bursts of case b below).

The reference model's two-chip run gives the peak occupancy of chip A's
links and the lowest receive rate of a link, in slot words per 66 cycles,
over 8 seeds each (chip B's start phase, the first burst and the far
fabric's gaps), with the split of the loop of *Link round trip*. Every
port's ``fab_rx_ready`` is low for 20 cycles in every 1,320. The cases
are:

* a: one far transmit fabric offers a word with probability 0.9 a cycle,
  bursts on all ports together;
* b: link 1 at one-way delay 12 and the others at 0, one lane of every link
  24 words after the other three, bursts together;
* b2: as b with the others at 0 to 12 at random;
* c: delay 0, link l's bursts 165 x l cycles after link 0's.

====== ================================ ================================
case   count rising at every swap       with the room limit of 96
====== ================================ ================================
a      overrun from 1 of 8 seeds, the   43 to 52 words, 59.1 to 60.2
       others 58 to 64 words
b      45 to 60 words, 60.6 to 61.3     25 to 43 words, 49.3 to 51.3
b2     43 to 64 words, 55.0 to 56.3     31 to 52 words, 46.4 to 47.1
c      overrun from 8 of 8 seeds        19 to 51 words, 51.0 to 56.7
====== ================================ ================================

In case c the chip-wide swap waits for each of the eight bursts, so 20
stall cycles fall in every 165 and the rate would be at most 56.2 even with
no credit held. The top bench runs the same three kinds of case on the RTL
with a far chip that starts each frame as soon as it holds a credit
(``far_behind``, ``budget`` and ``port_bursts``).

Protocol models
---------------

The token, swap, credit and resync protocol was model-checked in Murphi
(rumur) before ``ldu_slot_rx``, ``ldu_credit`` and the synchronizer were
written.

The message model has two chips with two links each, one FIFO per link and
direction (two messages deep), and frames as single messages carrying their
number. Control words carry the running swaps count and resync words their
``ready`` bit. Counts are modulo 3, the smallest size at which a lost frame,
a late count and two frames in flight can be told apart. It checks that no
frame is written into a bank before that bank was swapped and drained, that
the fabric gets frames in order and of one design cycle on both links, and
from one far session, that no credit count goes above two, that no credit
check fires on a fault-free count, that no stop happens without an injected
fault, and that no state is left without a move (deadlock). A liveness
property checks that from every state both chips can still reach a later
design cycle. A message that a state does not expect is an assertion
failure.

The quiet time of resync is timing, which the untimed model cannot see. The
model gives every resync word the resync count of its sender and the last
count it received from the far chip, and a link accepts a far resync word
for its handshake only if that word has seen its current count. This is
exactly what the quiet time guarantees in the hardware, where the count
itself never goes on the lanes.

The pipeline model steps one link cycle by cycle: the far transmitter with
its credits, the elastic buffers as occupancy counts of the earliest and
the latest lane (the skew as a delay between them), the five-stage slot
pipeline to the bank write, both single-port banks, the token, the
synchronizer with its hold-off, the queued swap, fabric stalls, the room
rule with its owed swaps and register lags, and the credit returning to
the far chip. A credit reaches the far chip any time from 3 cycles after
our count rises, with no upper bound, which covers every one-way delay and
every wait for a control word. The other links' tokens come at most a
set number of cycles after ours, or any number of cycles later. The model
checks that no bank is read and written in one cycle, that no first slot
is written before its bank drained, that no swap is lost or taken out of
order, and the earliest lane's occupancy against a bound.

Results
~~~~~~~

``make model`` runs each model in the variants below, and fails on any
error and on a run past five minutes. Every run passes (3 threads). Each
pipeline bound is the smallest that passes: one word less fails.

================== ========================================= ========= ======
run                what varies                               states    time
================== ========================================= ========= ======
message_base       no faults                                 176,772   8 s
message_frame      one frame lost or failing its CRC         908,229   49 s
message_word       one control word failing its check        898,506   43 s
message_command    one resync command at any time            2,503,412 115 s
message_reset      one core reset of one chip                3,218,206 156 s
pipeline_bounds    stalls 1 per frame, bursts of 4, other    395,560   3 s
                   links up to 2 late, occupancy within 39
pipeline_full_rate no stalls, occupancy within 1             11,026    0 s
pipeline_stall     1 stall per frame, occupancy within 2     22,632    0 s
pipeline_burst     1 stall per frame, bursts of 20,          2,803,974 16 s
                   occupancy within 52
pipeline_budget    bursts of 20, 24 words of skew, other     6,898,624 34 s
                   links late without bound, occupancy
                   within 55 (it overruns without the room
                   rule)
================== ========================================= ========= ======

Counterexamples and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models found these faults in the first drafts of the rules. Each
becomes a bench run.

1. A stale ``ready`` = 1 word completed a new handshake. Chip B finished a
   handshake with a second ``ready`` = 1 word still on link 1. Chip A left
   resync on the first, sent a normal word (so B left too) and then took a
   core reset. After the reset A counted B's leftover word as the answer to
   its new resync, and as its own ``ready`` = 0 word was lost, B saw A's
   ``ready`` = 1 while running. We decided on the quiet time of 64 cycles,
   modelled as above.
2. With that fix modelled by a resync count that the core reset cleared,
   chip 0's reset came while chip 1's link 0 was still sending ``ready`` = 1
   for the old handshake. After the reset the counts matched again, chip 0
   took the word as its answer and left resync on chip 1's next control
   word, whose ``swaps`` count belonged to chip 1's running session, so the
   credit check fired. We decided that whatever tells an old handshake from
   a new one must survive the core reset. The quiet time does, since it
   needs no state at all.
3. After resync one link's fabric took frames 0, 1 and 2 before the pulse
   for frame 0. With the pulse following the last take within a few cycles,
   only frame n+1 can come early, and the fabric must accept one frame ahead
   per link.
4. With the bank-free check at the elastic read, the write side held frame
   2's first slot at full rate and the occupancy grew every frame. With the
   check reading the bank state of its own cycle and the swap one cycle
   late, frame 2's first slot was written in the cycle of frame 0's last
   read. We decided on the check at the bank write stage, against the bank
   state registered at the start of the cycle.
5. With the token one cycle late a single stall cycle per frame, or 2 stall
   cycles per frame with the token on time, raise the occupancy frame after
   frame (3 words by cycle 275) until the credits throttle the far chip, at
   18 and 19 words. This fixes the stall bound at 1 cycle per frame and
   makes the token on the last write edge a rule.
6. With the credit returned at every swap, the pipeline model's budget
   case overran: the far chip, ahead of a swap that the other links held
   back, started the next frame a few cycles after the swap, and with 24
   words of skew and a burst of 20 the frame filled the earliest lane while
   its bank still streamed. We decided on the room rule. Its limit moves
   the proved bound (55 words at 96, 61 at 104, 64 at 107, an overrun from
   108).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model takes the fabric as offering frame n right after the pulse
for n-1, as an emulator does when every net between chips leaves a register.
A fabric that runs further ahead made the state space too large for five
minutes. Faults are injected one kind per run (a lost or corrupted frame, a
dropped control word, a core reset, a resync command), not in combination.
A core reset together with a dropped control word explored 13 million
states and did not finish its liveness check within five minutes. The
resync that MBIST starts is the same as a command. A control word
that stands behind a frame waiting for its bank waits in the model, while in
the hardware it is taken off at the lane input. The message model raises
the ``swaps`` count at every swap: it has no room rule, so it does not
check a credit that is owed across a flush. The pipeline model has one
link, the other links only as a delay of the swap, and one skewed lane.
Round trip, phase and throughput figures come from the reference model.

Top
---

====================== =========================================================
unit                   function
====================== =========================================================
ldu_cycle_sync         AND of the eight tokens, enable register, ``sync_swap``,
                       ``fab_dclk_en`` after slot 63 of frame n on all links,
                       ``sync_hold``, ``fab_resync``
ldu_fabric_slice (x16) two-entry register slice per link and direction on the
                       4,096-bit fabric bus, registered ready both ways
ldu_tap                IEEE 1149.1 controller, IDCODE, BYPASS, MBIST control
                       and status
ldu_mbist_ctrl         March C- sequencer, command broadcast, 48 fail bits
ldu_ring_node          the top's registers, hop 0 of the ring
reset synchronizers    per domain, then the 3-stage reset pipeline to the links
====================== =========================================================

The block has no pads, so the boundary-scan instructions belong to the
chip's pad ring. The TAP stays out of the scan chains so that it works while
scan runs. MBIST owns the macros only while ``sync_hold`` holds every link
in resync, and a resync follows the test.

Floorplan
---------

Partition
~~~~~~~~~

The partition holds an estimated 3,200 um2 of standard cells and 4,049 um2
of macros:

================= ===== ============== ==========
macro             count size (um)      area (um2)
================= ===== ============== ==========
fakeregfile_64x64 4     8.36 x 28.0    936
fakeram7_64x256   2     33.25 x 46.8   3,112
================= ===== ============== ==========

At 53% utilization that is (3,200 + 4,049) / 0.53 = 13,680 um2, and at
about 1:2.5 the core is 74 x 185 um. The first synthesis replaces these
figures. Lanes enter at the south and the fabric leaves at the north. The
four elastic buffers stand near the lane pins in lane order, and the two
frame banks stand in the north half, flush with the east core edge, with
their west-facing pins toward the slot logic. The TX skid, framer and lane
output registers run down the east side below the banks. Rows next to a
macro stay at least 14 um tall so that they get taps.

The north edge carries about 560 pins (fabric 2 x 256 data, synchronizer,
MBIST, scan) and the south edge about 530 (lanes 2 x 256 data with ``ctrl``
and ``valid``). On M5 at every second track (96 nm) a 74 um edge takes 770
pins, so the busier edge uses 73% of it.

Top
~~~

The top is a strip with the links side by side along the south edge, link 0
at the west. The 60 x 60 um PLL keep-out sits at the south-west corner and
takes link 0's place at the end of the row. The column above it holds the
TAP, the top ring node, the reset synchronizers and the test control, next
to the west pins.

========================================= ==========
width item                                um
========================================= ==========
PLL keep-out                              60
8 partitions at 74                        592
9 channels (keep-out, 7 between, east)    88, about 10 each
total                                     740
========================================= ==========

========================================= ==========
height item                               um
========================================= ==========
lane port buffers below the partitions    10
partition                                 185
band above the partitions                 75
total                                     270
========================================= ==========

That is 740 x 270 um, 2.74:1, against the 11:4 asked for. Every channel
stays within 12 um. The band holds each link's two fabric slices right
above its partition, and the synchronizer and MBIST controller between
links 3 and 4, so that no token, swap or MBIST hop is longer than half the
strip (about 370 um). The north edge carries about 4,200 pins over 740 um
and the south edge about 4,220 over the 680 um beside the keep-out, some
6 pins per um against about 18 on M5 and M7 together. Over the partitions
the top routes only on M7.

Clocking
--------

``clk_core`` comes from the PLL and enters on the west edge just above the
keep-out. The top drives a buffered trunk along the band to the middle of
the strip and a balanced tree from there to each partition's clock pin
(middle of its north edge) and to the top's register groups. The tree
balances against each partition's own insertion delay from its timing view,
which is written without a driving cell on ``clk_core``. The branches are
balanced with wire of equal length on one layer, not with delay cells,
because ASAP7 has one RC set: cell delay halves at FF while wire delay does
not, so cell-balanced branches matched at SS skew by about 120 ps at FF.
Each link's fabric slices take their clock from that link's branch beside
its clock pin, so the 2,048 fabric bits into a partition see the same
branch. Skew across the levels is at most 100 ps, measured flat at SS and
FF. SRAM clock pins hang on the register tree after CTS.

``clk_ring`` enters next to ``clk_core`` and runs along the band to the
eight ring pins at the upper west end of each partition, a slow tree at
200 MHz. ``tck`` stays in the west column.

Power
-----

Partitions use M1-M6 with M6 supply pins. The top uses M1-M7 for signals,
M7 straps to the partitions' M6 pins and an M8-M9 mesh fed from bumps on a
50 um pitch. Static drop is linear in current, so 3% at 1.25 times full load
is 2.4% at full load. The drops of the two levels add, so we give 0.6% to
the partition and 1.8% to the top (the partition's first routed grid measured
0.48%, and the top carries the partitions' current through its M7 straps). Full load is the workload run with all
links at full slot rate both ways, each 64x256 macro counted at 4 mW and
each 64x64 macro at 2 mW.

Scan and MBIST
--------------

Every functional flip-flop is a scan flop, the TAP's aside. A partition has
four chains and the top 32. Top chain 4l+c is a placement-ordered segment of
top flops above link l followed by link l's chain c, so the hops stay local.
Chains are balanced within 2% at each level, with a lockup latch at every
crossing of clock domain or level. Clock gates are ICG cells with their test
enable on ``scan_en``.

MBIST runs March C- on all 48 macros in parallel, since all have 64 words.
The TAP starts it through a synchronizer into ``clk_core``, and the fail
bits and done flag come back through one into ``tck``. The command broadcast
is registered at the controller and again at each partition's input.

Ports
-----

Lanes, fabric, ring and TAP budgets are the customer's. Scan runs at
100 MHz from the chip's scan pins: 1.5 ns of pad, 1.5 ns of chip route to
our edge and 1 ns of tester skew leave 4 ns outside on each side, 40% of the
10 ns shift period. ``scan_en`` and ``test_mode`` only change in the dead
cycles around capture, and get the same 4 ns against the shift clock.
Every input is driven by an ASAP7 buffer of drive 4 (the clocks by drive 8),
and every output sees the load below.

=================================== ============= ================= =======
top ports                           budget        driver            load
=================================== ============= ================= =======
``lane_rx_*``                       350 ps in     BUFx4_ASAP7_75t_R
``lane_tx_*``                       350 ps out                      4 fF
``fab_tx_*``, ``fab_rx_ready``      500 ps in     BUFx4_ASAP7_75t_R
``fab_rx_*``, ``fab_tx_ready``      500 ps out                      20 fF
``fab_dclk_en``, ``fab_resync``     500 ps out                      20 fF
``ring_in_*``                       2.25 ns in    BUFx4_ASAP7_75t_R
``ring_out_*``                      2.25 ns out                     20 fF
``tms``, ``tdi``                    10 ns in      BUFx4_ASAP7_75t_R
``tdo``, ``tdo_oe``                 10 ns out,                      30 fF
                                    falling edge
``scan_in[31:0]``                   4 ns in       BUFx4_ASAP7_75t_R
``scan_out[31:0]``                  4 ns out                        20 fF
``scan_en``, ``test_mode``          4 ns in       BUFx4_ASAP7_75t_R
``rst_core_n``, ``rst_ring_n``      asynchronous  BUFx4_ASAP7_75t_R
``trst_n``                          asynchronous  BUFx4_ASAP7_75t_R
``clk_core``, ``clk_ring``          clocks        BUFx8_ASAP7_75t_R
``tck``                             clock         BUFx4_ASAP7_75t_R
=================================== ============= ================= =======

The lane load is the PHY's input buffer and up to 15 um of abutment wire.
North and west outputs see up to 110 um of chip wire (0.17 fF/um) before the
next block's first buffer or flop, and TDO runs about 170 um to the chip's
TAP pins. Budgets count from the mean clock arrival at the port registers.
The partition's port budgets follow from the top's flat timing and are kept
with the partition's constraints.

Budgets
-------

=================================================== =====================
item                                                budget
=================================================== =====================
lane word at the partition port to its frame bank   8 cycles, lanes
                                                    aligned
last token at a partition to swap in all eight      4 cycles (3 planned)
throughput per link and direction                   64 slot words per 66
                                                    cycles
link round trip for full rate from every phase      22 cycles (d = 11)
fabric stall at full rate                           1 cycle per frame,
                                                    bursts to 20
lane skew                                           24 words
elastic occupancy, skew and backlog                 64 entries
TX skid depth                                       3 to 8, set after the
                                                    first synthesis
cells                                               partition about 24,000,
                                                    top about 16,000
SLVT                                                at most 32% of cells
static IR at full load                              partition 0.6%,
                                                    top 1.8%
=================================================== =====================

The first synthesis counts the cells of each level. The top's port buffers
(about 8,400) and clock cells come on top of its synthesized logic as
placed, and its slices use clock-gated entries (two flops and one mux a
bit). Where a level stays off its estimate, the planned size is corrected,
never padded or cut.
