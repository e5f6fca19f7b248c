Runs R31 and R32: the top on R30's partition
============================================

One ``make signoff`` on the clone and build folder of runs R27 to R30,
checked out at c8f6388 (which differs from 4021e00 in records and the
README only, so every stage key of both levels is unchanged). It started
at 09:27 UTC on 2026-12-28 and kept every stage that was already built:
the partition's stages through its timing views (R30's layout) and the
top's synthesis to GDS of the routed database (R31's first part, started
at 4021e00). It ran the rest:

============================== ======== =============================================
part                           time (s) result
============================== ======== =============================================
partition sign-off (R32),      about    SIGNOFF PASS: 28 passed; the same figures as
``-j 4 --record``              1,200    R30's (``runs/signoff.csv`` unchanged)
partition release run,         about    SIGNOFF PASS: 29 passed (lock 2 of 2, record
``--release -j 4``             1,270    20 of 20), ended 10:08:34 UTC, in its own
                                        ``--out`` folder
top, first ECO round           2,945    2,393 hold buffers by hand, 7 scan latches
                                        clocked earlier, 4,832 nets routed again
top, second ECO round          2,915    560 hold buffers, 1,128 nets routed again
top, final report and GDS      1,104    setup +5.7 ps at SS, hold +9.2 ps at FF (the
                                        flow's final report, every mode)
top sign-off (R31),            about    SIGNOFF PASS: 29 passed; not applicable:
``-j 8 --record``              4,000    frozen, antenna, rebuilt, faults, record
project checks beside it       --       all pass but flat timing (below)
============================== ======== =============================================

Top sign-off (R31)
------------------

Read from ``build/signoff/duddon_ldu/report.json`` of the run:

* setup +5.7 ps at SS (``fab_tx_data[1857]`` into link 7's transmit
  slice), hold +9.2 ps at FF (``return_data[0][14]`` to ``[4]``, a scan
  hop), every mode;
* static IR on the single 50 um bump array: VDD 1.6281%, VSS 1.6543%
  (limit 1.8%), both at ``g_link[7].u_link`` (697.2, 103.5); the
  estimate of trial T17 was 1.67%;
* ``clk_core`` port skew 36.6 / 26.7 / 20.9 ps at SS / TT / FF (limit
  50), clock-pin slew 44.0 ps at TT (0 of 9,043 pins over), data slew
  271.6 ps at SS, 240.0 at TT, 246.1 at FF;
* power 525.1 mW at TT on the workload, each partition 62.35 mW;
* mean clock arrivals (ps, SS / TT / FF): ``clk_core`` 810.5 / 639.4 /
  540.3, ``clk_ring`` 393.1 / 326.8 / 291.2, ``tck`` 110.6 / 85.1 / 71.6;
* mutants 90.0% / 95.0%, coverage 99.776% lines, 99.531% branches;
* cell area 7,302.0 um2, wire 519,202 um, 23,293 logic cells.

From the same final database (an OpenSTA session reading the sign-off
run's SS layout, parasitics, Liberty and the function-mode SDC, with
``report_checks -to [get_ports tdo]``): the falling edge at the ``tck``
pin to ``tdo`` takes 415.0 ps at SS with 30 fF, and to ``tdo_oe`` 451.2
ps.

Project checks
--------------

``make -k checks gds-check scan-stitch-check scan-sim mbist-sim
check-floorplan`` beside the top's sign-off, on the final netlists of R30
and R31:

* **flat timing FAILS**: setup -3.6 ps at SS in the func, capture and
  mbist modes (shift passes, every hold passes: worst 10.9 ps at FF). The
  misses start at the top's scan lockup latches and end on the first scan
  flop of a partition's chain 3, behind three HB4xp67 hold cells inside
  the partition: ``scan_lockup_7_0`` into link 1 -3.6 ps, ``23_2`` into
  link 5 -3.1 ps; ``27_0`` and ``31_0`` have 0.0 and +0.2 ps. The first
  ECO round clocked these four latches 24.7, 25.5, 26.5 and 20.9 ps
  earlier, for 25 ps of slack at the partition's timing view, which reads
  them about 28 ps better than flat timing does (the views carry no
  derate); the latches it moved 37 to 42 ps pass by 9.0 to 14.7 ps. Skew
  across levels: 93.6 ps on ``clk_core`` and 85.8 ps on ``clk_ring`` at SS
  (limit 100). Listed in ``signoff/pending``.
* four-state simulation on the RTL and the netlists: pass;
* scan: stitching checks pass at both levels; shift through all 32
  chains every bit as expected at both skews; capture 52,371 bits
  compared, 0 wrong, **256 unknown** and not compared (Release 1.1 had
  none unknown; not traced yet);
* MBIST March C- through the TAP: pass, both forced faults set only
  their macros' fail bits;
* SLVT 7.4% of 277,917 standard cells; GDS check and floorplan checks pass.

Not run at this stop: the top's release run, ``make handoff`` and ``make
picture``; the layout pictures of the README are still Release 1.1's.
