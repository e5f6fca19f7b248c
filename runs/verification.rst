Benches, mutants and coverage
=============================

Runs B1 (``ldu_link``) and B2 (``duddon_ldu``): ``signoff run --only
design,bench,mutants,coverage`` at commit 32248b7, repeated by CI (``make
ci``) at commit adcc252 with the same results.

========================== ================ =================
figure                     ldu_link         duddon_ldu
========================== ================ =================
bench runs                 11, all pass     9, all pass
rx / tx slot words per 66  64.00 / 64.00    64.00 / 64.00
simulation time, all runs  0.4 s            3.4 s
mutants, all (bar 26/30)   28 of 30         27 of 30
mutants, control (14/20)   17 of 20         19 of 20
lines / branches           99.65% / 99.61%  99.77% / 99.53%
========================== ================ =================

The first mutant run of the top caught 24 of 30 and failed its bar::

    FAIL  mutants      1 of 2 items passed, 1009 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Each survivor then got a better test, with no change to the design: errors
injected on every link instead of two, a resync word with ``ready`` = 1 sent
to running links, a ring packet on the sixth edge after the ring reset, the
ring return path's data held at 0 in reset, the 64-cycle quiet time watched
on every link, the elastic high-water mark held to lane skew plus 20 words.

The survivors that remain, with the reason each stays:

* link, ``push_last`` reset in ``ldu_tx_framer``: the register empties
  within three cycles of any reset, inside the shortest reset.
* link and top, ``test_mode`` in the MBIST collar and in the reset
  synchronizer bypass: sign-off holds ``test_mode`` at 0 in every functional
  run (``[[inserted]]``); scan test covers it.
* link, ring node ``local_write``: proved to give the same committed write.
* link, two mutants of the lane metadata queue at two entries: a second
  queued entry needs 65 words of backlog on one lane, and the skew or
  overrun check stops the link first.
* top, MBIST element 4 data: the drawn mutant is not the edit made by hand.
  Synthesis folded the controller's whole ``case (element)`` into one
  ``$pmux``, whose source line is that of element 4, and the mutant inverts
  the mux's output (``_05018_ = _03742_ ^ ...`` in the mutated netlist), so
  ``mbist_data`` is inverted in all six March elements. The collar takes
  ``data_q`` both as the write data and as the expected read data, so the
  March runs on the inverted background and passes on good macros, with
  faults still caught under either background. The only lasting change is
  that the macros are left holding ones instead of zeros, which no port
  shows, because every bank and elastic location is written before it is
  read. The net is read (an OA21x2 drives the D pins of all eight
  ``u_mbist_ctrl.mbist_data`` flops), so no cell is without a use. The
  mutant is equivalent at the ports and stays a survivor. Found on a
  scratch copy of the mutated netlist with a write counter on the macros
  (9,216 zeros and 6,176 ones written without the mutant, 6,144 and 9,248
  with it); the edit made by hand, element 4 only, is caught.
* top, link 0's snapshot acknowledge: STATUS still refreshes within the
  specified 16 ring cycles; the harm is a snapshot changing while it is
  copied, which a zero-delay simulation cannot show.
* top, ``slot_allowed`` stuck on one lane: every such stream also raises a
  framing error on another lane or at the deskew.

The link bench also runs the workload at the supported one-way delay of 12
cycles (``+test=workload +delay=12``), which measures 64.00 both ways. At 14
cycles the same run measures 63.52 and fails, as the reference model
predicts.

Scan shift on the routed netlists (X1)
--------------------------------------

``make scan-sim`` ran on the routed databases of R1 (partition) and R2
(top), with ``SCAN_LINK_PLACED`` and ``SCAN_TOP_PLACED`` pointing at them.
The chain check found the same chains as at placement, and the shift
simulation (Icarus, cells from Liberty, clk_ring and TCK 2 ns after and
before clk_core) read every bit back::

    scan-sim ldu_link: skew +2 ns, 4 chains of 1363 to 1363 flops, 2746 cycles, every bit as expected
    scan-sim ldu_link: skew -2 ns, 4 chains of 1363 to 1363 flops, 2746 cycles, every bit as expected
    scan-sim duddon_ldu: skew +2 ns, 32 chains of 1630 to 1653 flops, 3354 cycles, every bit as expected
    scan-sim duddon_ldu: skew -2 ns, 32 chains of 1630 to 1653 flops, 3354 cycles, every bit as expected

The top's run is flat, with the partition's netlist in all eight places,
and took about 40 minutes, both skews side by side. It was not repeated on
the ECO databases of R5 and R6. Their ECOs insert buffers and delay cells
and take out clock split buffers, and the chain check on each final
database (``make final-link``, ``final-top``) found the same chains, but
no shift was simulated through them.
