Runs R33 and R34: the top's third ECO round, Release 1.2
=========================================================

Run R33 continues R31's top, on the same clone and build folder as runs
R27 to R32, checked out at 5c3a79d. That commit adds the top's third ECO
round (stage ``eco3-top``, ``flow/duddon_ldu/eco3.tcl`` and
``eco3_select.tcl``) and points the final stage at it, so the stages up
to ``eco2-top`` kept their keys and were not run again; the partition's
stages (R30's layout) were not run again either. R34 is the partition's
release run at the same commit. The parts, from 15:50 UTC on 2026-12-28:

================================ ======== ===========================================
part                             time (s) result
================================ ======== ===========================================
``make final-top``: third ECO    2,471    flat timing at SS (func) selects four
round (``eco3-top``)                      scan lockup latches; each takes its clock
                                          from the net one buffer up its tree; 8
                                          clock nets and 6,531 worker-edge nets
                                          routed again, 0 router violations
``make final-top``: final        903      setup +5.7 ps at SS, hold +8.8 ps at FF
report and GDS                            (the flow's final report, every mode);
                                          scan chain check passes
partition release run (R34),     1,085    SIGNOFF PASS: 29 passed (lock 2 of 2,
``--release -j 4``                        record 20 of 20), 16:16 to 16:34 UTC,
                                          beside the third round
top sign-off (R33),              4,825    SIGNOFF PASS: 29 passed; not applicable:
``-j 6 --record``                         frozen, antenna, rebuilt, faults, record;
                                          17:00 to 18:21 UTC
project checks beside it,        --       all pass (below)
``make signoff``'s command
top release run (R33),           5,798    see *Release runs* below
``--release -j 5``, from 17:26
UTC, 26 minutes after the
whole run began
================================ ======== ===========================================

The top's sign-off and the project checks were started by hand with the
commands of ``make signoff`` (the top's run at ``-j 6`` instead of 8, so
that the top's release run could run beside it). The partition's whole
sign-off was not run again: R32 (c8f6388) read the same inputs, to the
hash, as this commit does.

Third ECO round
---------------

Read from ``build/duddon_ldu/out/eco3_selection.txt`` and ``eco3.txt``.
Flat timing of R31's top with R30's partition at SS, function mode,
before the round:

===================== ========== ========= ========= ============================= ===========
latch                 slack (ps) skew (ps) gain (ps) clock net taken               flat after
===================== ========== ========= ========= ============================= ===========
``scan_lockup_7_0``   -3.6       77.5      17.7      ``clknet_clkdelay_early_100``  +15.0 ps
``scan_lockup_23_2``  -3.1       80.0      16.8      ``clknet_clkdelay_early_176``  +14.8 ps
``scan_lockup_27_0``  -0.0       80.0      17.4      ``clknet_clkdelay_early_186``  +18.2 ps
``scan_lockup_31_0``  +0.2       78.8      15.9      ``clknet_clkdelay_early_191``  +18.9 ps
``scan_lockup_19_0``  +9.0       85.4      --        --                            +9.1 ps
===================== ========== ========= ========= ============================= ===========

``scan_lockup_19_0`` is short of the 10 ps target, but one buffer up its
tree would have put its skew across levels at 103 ps, over the limit of
100 ps, so it stays where it was (it passes at +9.1 ps). The selection's
predictions (slack +15.2, +14.8, +18.6, +17.2 ps) came within 1.7 ps of
flat timing afterwards.

Top sign-off (R33)
------------------

Read from ``build/signoff/duddon_ldu/report.json`` of the whole run:

* setup +5.7 ps at SS (``fab_tx_data[1857]`` into link 7's transmit
  slice), hold +8.8 ps at FF (``fab_tx_data[413]`` into link 1's transmit
  slice), every mode;
* static IR on the single 50 um bump array: VDD 1.6281%, VSS 1.6543%
  (limit 1.8%), both at ``g_link[7].u_link`` (697.2, 103.5);
* ``clk_core`` port skew 36.5 / 26.6 / 20.8 ps at SS / TT / FF (limit
  50), clock-pin slew 44.0 ps at TT (0 of 9,043 pins over), data slew
  271.6 ps at SS, 234.5 at TT, 240.1 at FF;
* power 525.1 mW at TT on the workload;
* mean clock arrivals (ps, SS / TT / FF): ``clk_core`` 810.4 / 639.3 /
  540.2, ``clk_ring`` 393.1 / 326.8 / 291.2, ``tck`` 110.4 / 85.0 / 71.5;
* mutants 90.0% / 95.0% (survivors 7, 16, 31, 102), coverage 99.776%
  lines, 99.531% branches;
* 54,749 placed cells, 23,293 logic cells, 202,893 logic cells over both
  levels; wire 519,208 um, 0 router violations, 0 DRC violations.

From the same final database (an OpenSTA session on the whole run's SS
layout, parasitics, Liberty and function-mode SDC, ``report_checks -to
[get_ports tdo]`` and ``tdo_oe``): the falling edge at the ``tck`` pin
to ``tdo`` takes 414.6 ps at SS with 30 fF, and to ``tdo_oe`` 450.8 ps
(R31: 415.0 and 451.2 ps).

Partition release run (R34)
---------------------------

``signoff run signoff/ldu_link.toml --release -j 4 --out
build/signoff/ldu_link.release``: SIGNOFF PASS, 29 passed (lock 2 of 2,
record 20 of 20); not applicable: frozen, antenna, rebuilt, levels,
faults. Its figures are R30's and R32's: setup +48.8 ps at SS
(``scan_in[3]`` into ``g_entry[1].entry[216]``), hold +5.1 ps at FF,
``clk_core`` port skew 47.1 / 44.5 / 42.8 ps, clock-pin slew 50.0 ps,
data slew 303.7 ps at SS, static IR VDD 0.427% / VSS 0.503%, 62.3 mW,
mutants 93.3% / 85.0%, coverage 99.66% / 99.62%.

Project checks
--------------

``make -k -j3 CHECK_JOBS=2 check-floorplan checks gds-check
scan-stitch-check scan-sim mbist-sim`` with ``make signoff``'s final
netlists and databases, beside the top's sign-off, on R30 + R33:

* flat timing PASSES in all eight sessions: setup +5.7 ps at SS (the top's
  own path) and +9.1 ps across the levels (``scan_lockup_19_0`` into link
  4); hold +5.1 ps at FF (+10.9 ps across the levels); skew across levels
  95.3 ps on ``clk_core`` (``scan_lockup_27_0`` into link 6, limit 100)
  and 85.9 ps on ``clk_ring`` at SS, 85.6 and 67.5 ps at FF;
* four-state simulation on the RTL and the netlists: pass;
* scan: stitching checks pass at both levels; shift through all 32 chains
  every bit as expected at both skews (3,360 cycles); capture 52,371 bits
  compared, 0 wrong, 256 unknown and not compared, at both skews (the
  partition alone: 5,463 compared, none wrong or unknown). The unknown
  bits are the 256 ``u_slot_rx.fab_rx_data`` registers of link 2 (53, 142
  and 61 in chains 8, 9 and 10; counted from the chain order, and the five
  that the check names are among them). Their data input, as link 2's
  loaded ``skid_valid`` and ``held_bank`` select it, is the frame bank
  macro's read data, which ``sim/models/fakeram7_64x256.sv`` holds
  unknown until the first read. The simulation took 4,695 s;
* MBIST March C- through the TAP: pass, both forced faults set only
  their macros' fail bits;
* SLVT 7.4% of 277,917 standard cells (top 1.9% of 54,749, partition
  8.7% of 27,896); GDS check and floorplan checks pass.

Release runs
------------

* top (R33): ``signoff run signoff/duddon_ldu.toml --release -j 5 --out
  build/signoff/duddon_ldu.release``, 17:26 to 19:03 UTC: SIGNOFF PASS, 30
  passed (lock 2 of 2, levels 1 of 1, goals 5 of 5, record 20 of 20); not
  applicable: frozen, antenna, rebuilt, faults. Its record check compared
  the figures that the whole run had written to ``runs/signoff.csv`` at
  18:21 UTC.
* partition (R34): SIGNOFF PASS, 29 passed (above).

``make handoff`` then built all 42 hand-off views of both levels with a
manifest (1,677 s, beside the top's release run), and ``make picture-top``
and ``make picture-link`` drew the README's pictures from the two final
GDS files. Runs R30, R32, R33 and R34 make Release 1.2.
