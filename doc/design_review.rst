Duddon-LDU design review
========================

The plan was reviewed twice, each time from the requirements and the plan
alone. Concrete cases were worked through it, and only faults that could be
shown were kept. Rows R1 to R8 are from the first review, S1 to S5 from the
second, which checked the frame format and resync rules that came out of
the first. Row F1 is a fault of Release 1.1 found after its sign-off. The fixes are in *Duddon-LDU specification* and *Duddon-LDU
interface*. Bench runs are named by their plusargs, link bench
(``ldu_link_tb``) or top bench (``duddon_ldu_tb``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Link 5's frame k fails its CRC. No token rises, the far chip uses its
       credit for k+1, and its token completes the AND, so the fabric takes
       frame k+1 as cycle k. If the link insists on k instead, no token ever
       rises again.
     - serious
     - Frame number checked. Any receive error stops the emulation: no
       token, swap and ``fab_dclk_en`` held, sticky flag on the ring. Only a
       resync restarts.
     - link ``+test=errors``, top ``+test=errors``, message model (frame
       run)
   * - R2
     - ``rst_core_n`` pulses alone while the far chip waits for swap k with
       no credit. The swap never comes and the link deadlocks. Our credits
       restart at 2 while the far chip still holds two of our frames, so our
       new frame 0 overruns it.
     - serious
     - Resync after a core reset: both ends flush and restart at frame 0
       with two credits.
     - link ``+test=reset_traffic``, top ``+test=core_reset``, message
       model (reset run)
   * - R3
     - At full rate one stalled cycle of ``fab_rx_ready`` costs a write that
       never drains, because every stored word is read at one a cycle, so
       the elastic occupancy ratchets up to an overrun. A swap arriving
       before the stream ends moved the read side and lost slot 63.
     - serious
     - Control words stay out of the elastic buffers, so 64 reads serve a
       66-cycle frame. An early swap is queued. Stall bound 1 cycle per
       frame with bursts to 20, overrun judged on accumulated occupancy.
     - link ``+test=stalls``, top ``+test=stall``, pipeline model
   * - R4
     - With a synchronous TAP reset, TCK parked and ``trst_n`` low, the TAP
       and the MBIST start bit keep power-up values, and a random start can
       launch March C- over frames in flight.
     - serious
     - TAP flops (not scanned) clear asynchronously on ``trst_n``. MBIST
       starts only with every link held in resync, and a resync follows.
     - four-state Icarus run, top ``+test=mbist``, link ``+test=mbist``
   * - R5
     - Clock branches balanced with delay cells match at SS, but at FF the
       cells halve while wire does not: about 122 ps of flat skew and
       -20 ps of hold on some 2,000 fabric bits into the partitions.
     - serious
     - Equal-length wire on one layer, fabric slices on their link's
       branch, partition views without a driving cell on ``clk_core``,
       flat skew checked at SS and FF.
     - flat timing and skew script, every mode, SS and FF
   * - R6
     - TDO launches on the falling edge at 10 ns and the far device samples
       at 20 ns. A 10 ns budget against that rising edge leaves nothing on
       chip.
     - minor
     - The 10 ns count from the falling edge, as 1149.1 parts state TDO
       valid time. Written in the SDC and the integration notes.
     - sign-off timing of ``tdo`` and ``tdo_oe`` in all four modes
   * - R7
     - A lane word is 64 data bits plus ``ctrl``, but the 64x64 macro holds
       64 bits, so after deskew a header cannot be told from a slot word.
     - minor
     - Only slot words are stored, with a frame-start flag in a 64 x 1
       flop column per lane.
     - link ``+test=skew``
   * - R8
     - The top's 16,000 cells cannot hold its function as placed: the
       slices alone are 8,192 flops and 4,096 muxes, and about 8,400 port
       buffers come on top.
     - minor
     - The estimate is for synthesized logic, port buffers come on top,
       slices use clock-gated entries. Sizes are corrected from the first
       synthesis, never padded or cut.
     - cell counts at first synthesis and after placement, in the run
       table
   * - S1
     - Two chips start together. A credit that rides only in the boundary
       word always misses the next header, and since both chips slow down
       alike the phase never moves, so the link never reaches 64 per 66.
     - serious
     - Middle control word, so the ``swaps`` count leaves every 33 cycles.
       Supported round trip derived from the worst start phase: one-way
       delay 11 cycles.
     - link ``+test=workload`` and ``+test=workload +delay=12`` (64.00 from
       the bench's one start phase, one cycle past the supported limit,
       where some phases lock into a slow mode; 14 cycles gives 63.52), top
       ``+test=workload`` (64 per 66 on every link), reference model delay
       and phase sweep with the RTL's split of the loop
   * - S2
     - Resync of one link restarts it at frame 0 while the other seven go
       on, and the synchronizer combines frames of different design cycles.
     - serious
     - Resync is chip-wide. Swaps and ``fab_dclk_en`` stay low until all
       eight links have left resync at frame 0.
     - top ``+test=core_reset``, top ``+test=resets``, message model
       (command and reset runs)
   * - S3
     - A resync in the middle of a frame shifts the slot positions between
       the link and the fabric, so slot j of the next frame lands in slot
       j+m of the fabric.
     - serious
     - ``fab_resync``: both directions restart at slot 0, TX skids and
       slices flushed, the fabric drops any partial frame.
     - top ``+test=reset_phases`` (resyncs spread over the slots of a
       frame), link ``+test=reset_traffic``
   * - S4
     - ``fab_dclk_en`` overtakes the previous frame: the pulse for frame n
       comes while a slow link's fabric still takes frame n-1's slots.
     - serious
     - The pulse for frame n only after slot 63 of frame n was taken on all
       eight links. On a fast link the fabric may receive up to two
       frames beyond n before it.
     - top ``+test=stall`` (one link's fabric slow), message model
   * - S5
     - A bit error in a one-time token loses that credit for good, and the
       link stalls for ever after.
     - serious
     - Running ``swaps`` count in every control word with a CRC-8 check. A
       bad word is dropped and flagged, an impossible count stops the link.
     - link ``+test=errors`` (bad check), message model (word run)
   * - F1
     - Release 1.1 returned a credit on every swap. When the chip-wide swap
       waits for a slower link, a far transmitter that fell behind or
       another port's stall, the far chips are ahead and start frame k+2 a
       few cycles after swap k, while frame k streams from its bank for 64
       cycles or more. The frame waits in the elastic buffers, and a burst
       within the stall bound overruns them.
     - serious
     - A credit goes out only while the earliest lane and the banks hold
       at most 96 words (*Duddon-LDU specification*, Tokens, swaps and
       credits), and the occupancy budget is derived again from that
       limit.
     - top ``+test=far_behind``, ``+test=budget`` and ``+test=port_bursts``
       (each fails on Release 1.1's RTL), pipeline model (budget run)

The protocol models then found four faults in the first drafts of the
resync and bank rules (stale handshake words, a count cleared by the core
reset, the fabric running ahead of ``fab_dclk_en``, the bank check made too
early). They are listed with their fixes in *Duddon-LDU specification*,
Protocol models.
