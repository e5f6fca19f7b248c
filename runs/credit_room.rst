Elastic overrun under fabric stalls: the credit room rule
=========================================================

Release 1.1 returned a credit on every swap. When the chip-wide swap
waited for a slower link, for a fabric stall on another port or for a far
transmitter that fell behind, the far chips of the other links had sent
frame k+1 already and waited for that credit. Swap k at cycle T then
released frame k+2 at once, and at one-way delay 0 its start word reached
our lane port at T+7, while frame k streamed out of the bank that frame k+2
needs from T+4 for 64 cycles or more. Nearly all of frame k+2 waited in the
elastic buffers, 46 to 48 words from frame to frame without any stall, and
a burst of about 15 stall cycles then filled a buffer. The occupancy budget
of the specification counted skew, link spread and burst, but not this
backlog.

Fix
---

``ldu_credit`` now raises the ``swaps`` count for a swap only in a cycle in
which the earliest lane's elastic occupancy (``level``, from the deskew's
max pipeline) plus the slot words in the banks that the stream has not read
(``unread``, a new counter in ``ldu_slot_rx``) is at most 96, registered.
A swap that finds no room is owed, and one owed swap goes out a cycle once
the stream has made room. At full rate with lanes aligned the link holds 66
words at a swap, so the count rises with the swap as before and the round
trip is unchanged. Commits ea375cf (limit 104) and 5458ebe (limit 96).

The limit was chosen from these runs of the top bench's three new runs
(seeds 1 to 3 each) and of the pipeline model's budget case:

======= ===================== ============================= =================
limit   top bench high_water  rate with staggered bursts    pipeline model,
        (worst link, 9 runs)  (``port_bursts``)             budget case
======= ===================== ============================= =================
96      46 to 51              52.2 to 53.4                  55
100     51 to 55              56.6 to 57.3                  not run
104     57 to 59 (seed 1)     57.2 (seed 1)                 61
======= ===================== ============================= =================

We took 96 for its margin below the 64 entries: 9 words in the proof and
13 in the bench. The staggered bursts cost about 4 more slot words per
66 cycles than at 104, which the interface allows: stalls may lower
throughput, never lose data.

Bench
-----

Three runs of the top bench, with far chips that start each frame as soon
as they hold a credit (credit latency 4 cycles), 20 cycles of
``fab_rx_ready`` low in every 1,320 for 8 rounds:

* ``far_behind`` (case a): one far transmit fabric offers a word with
  probability 922/1024, for links 3, 0 and 6 in turn, first without bursts,
  then with all eight ports bursting together;
* ``budget`` (case b): one lane of every link 24 words late, link 1 at
  delay 12, the others at 0 and then at random delays, bursts together;
* ``port_bursts`` (case c): delay 0, link l bursting 165 x l cycles after
  link 0.

A run fails on a stop, any error flag, a round in which a link delivers
fewer than 10 frames, or wrong data at the fabric. On 49816cc (Release
1.1's RTL) and on 14541d5 (limit 96), seed 1 of each (4 of ``far_behind``):

============ ==================================== ===================================
run          49816cc                              14541d5
============ ==================================== ===================================
far_behind   FAIL: "only 6 frames on every link   PASS: high_water 50 with bursts
             in burst round 1", STATUS 40000809   (31 before), 59.51 slot words per 66
             (overrun, 64) on the seven fast
             links
budget       FAIL: "only 8 frames on every link   PASS: high_water 42 to 47 with
             in burst round 0", STATUS 40000809   bursts, 50.30 and 46.97
port_bursts  FAIL: "only 6 frames on every link   PASS: high_water 28 to 46, 52.34
             in burst round 1", link 7 overruns
============ ==================================== ===================================

Over seeds 1 to 12 the old RTL fails ``far_behind`` in 5, ``budget`` in 11
and ``port_bursts`` in 12. Every seed from 1 to 36 passes all three runs,
with limit 104 and with 96; at 96 the worst link's high_water is at most 51
over those seeds.

The 400-cycle stall of the link bench's ``stalls`` run and of the top
bench's ``stall`` run used to expect an overrun, since the far chip held
credits for two frames beyond the banks. With the rule that stall holds the
far chip back in both runs, so they now expect no stop, no flag and every
frame delivered (high_water 60 in both), and the overrun is then produced
by the same stall with a far chip that starts frames without credits. A
stall of several frames can still overrun in other phases (an owed swap
that finds room while the frame before still streams), which no run shows.

Both benches under the sign-off command on 14541d5 (``signoff run --only
lock,design,bench,mutants,coverage``, 3 jobs): PASS at both levels, with
the survivors of Release 1.1 (partition 2, 6, 98, 101, 108, 93.3% / 85.0%;
top 7, 16, 31, 102, 90.0% / 95.0%). Top bench 12 runs, partition 11.

Models
------

The reference model (``model/ldu_ref.py``) has the rule as the RTL has it.
The round-trip sweep over d = 1 to 40 and all 66 phases, with one link and
with eight, gives the rows of the specification at limit 96, line for line
as at 104 and without the rule, since with lanes aligned the link holds 66
words at each swap. The two-chip cases at 96 are in *Duddon-LDU specification*, Fabric
stall bound and elastic occupancy bound, and in ``model/ROUNDTRIP.txt``.

The pipeline model has the rule, the earliest and the latest lane counted
apart, a credit that reaches the far chip any time from 3 cycles after the
count rises (every delay and control-word wait), and other links that may
be late without bound. ``make model`` proves the earliest lane within 39
words (bursts of 4, others 2 late), 1 at full rate, 2 with one stall per
frame, 52 with bursts of 20 and 55 with 24 words of skew, bursts of 20 and
the other links late without bound. One word less fails in each, and the
last case overruns without the rule.

Not checked
-----------

* Two chips of this design facing each other: the benches use the far-chip
  model, since the sign-off bench holds the design once.
* The report's variant with the far credit latency raised to 12 cycles.
* Full rate is lost beyond the supported delay: with one lane 24 words late
  and link 1 at delay 12, the reference model gives 46 to 52 slot words per
  66 cycles without stalls, where the count rising at every swap kept full
  rate in 15 of 16 seeds. These model figures are from the model's former
  split of the link loop (14 and 4 cycles); with the RTL's split (13 and
  5), which the model has since, they are 49.4 to 49.5 and 62.0 in all 16
  (*Duddon-LDU link round trip, results of the cycle model*, section 5).
