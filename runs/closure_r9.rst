Closure of the top, second pass (runs T2, R9)
=============================================

R8 left the top open on hold (-10.8 ps at FF on one ``clk_ring`` scan
hop), clock-pin slew (75.7 ps at TT on 15 ``clk_ring`` pins) and static
IR (2.01% against 1.8%), and flat timing open on skew across levels
(-168.1 ps at SS). This record follows each to its cause and gives the run
that took the fixes, R9: the top from its floorplan on R7's views, with
commits ce67645 to ec03347.

Causes read from R8
-------------------

Static IR. The drop at the partitions' M6 pins hardly moved when the M7
straps went from 10.8 to 5.4 um (2.44% to 2.01%), so the M7 straps were not
the resistance that counted. The mesh above them was thin: M8 and M9 straps
1.6 um wide with one strap of each supply every 10 um, at 0.401 ohm a
square. Between a bump and a partition 50 um away the current crosses
about 0.25 ohm/um of one strap. The partitions carry 497 of the top's
522 mW (sign-off's power check on R8), so the drop follows them.

Trial T2 repeated sign-off's static analysis on R8's placed database with
OpenROAD's solver, the same layer resistances, the bump points of
``flow/duddon_ldu/bumps.py`` and each partition at its own run's 62.15 mW,
leaving out the top's own cells (25 mW). On R8's grid it gave 2.00% at
``g_link[7]``, within 0.01% of sign-off's 2.01%. The grid was then built
again on the same database with three meshes:

============================================== ========== ==========
M8 and M9 straps (width, each supply's pitch)  VDD        VSS
============================================== ========== ==========
1.6 um every 10 um (R8)                        2.00%      not run
2.0 um every 5 um                              1.31%      1.19%
2.0 um every 5 um, M7 0.608 um                 1.31%      1.20%
1.8 um every 5 um (R9)                         1.37%      1.27%
============================================== ========== ==========

Wider M7 straps gave nothing, so the drop lay in M8 and M9. The deck's
largest M8 and M9 width is 2 um (M8.W.5, M9.W.5), so R9 takes 1.8 um, and
the bump points were generated again for the new straps.

Clock-pin slew. R8's ECO put one buffer at the middle of each leaf net's
slow clock pins. On the return pipeline's leaf that middle lay 150 um
from ``return_data[0][23]``, whose edge was then 75.7 ps at TT (83.6 ps at
SS). The threshold of 70 ps at SS was also too high for 60 ps at TT,
because these edges are only 6 to 10% slower at SS than at TT
(``g_link[7].ring_reset_q``: 66.4 ps at SS, 62.4 ps at TT, not caught).

Skew across levels. The flat check took the skew of every path across a
partition's edge, clock-gate checks among them. Its worst, -168.1 ps, was
a path from ``g_link[1].u_tx_slice.out_valid`` into the enable of
``u_tx_framer.g_entry[4]``'s clock gate, whose CLK pin sits above the
registers it gates, so its arrival is no register's. Measured between
registers, R8's worst was -105.6 ps at SS on ``clk_ring``, from link 7's
``ring_out_valid`` to the top's ``return_valid[0][0]``. At SS on R8's final
database the top's ring node reached its ``ring_out`` registers at 385 ps
and the return pipeline's first stage at 336 ps, while link 0's ring
registers were at 479 ps and link 7's at 452 ps (pin arrival plus the
view's 79.7 ps of insertion). The tree builder balances ``clk_ring``
within the top's own sinks, not against the partitions behind their pins.

Hold. R8's three misses sat behind the ECO's ``clk_ring`` pin buffers,
which were added after its fast session had listed the hold misses.

Fixes in R9
-----------

* Power mesh (ce67645): M8 and M9 straps 1.8 um wide, each supply every
  5 um, alternating every 2.5 um; bump points generated again.
* ECO clock edits (ac9d907, 487226c): slow clock pins over 60 ps at SS get
  one buffer per group within 20 um; the top's ``clk_ring`` registers that
  exchange data with a partition get clock buffers, one level at a time,
  until each is within 25 ps of the mean of those partitions' ring
  registers.
* Second ECO round (ac9d907): ``make eco2-top`` extracts the first round's
  database and runs the same two sessions on it, so that hops behind the
  first round's clock edits get their hold cells.
* Flat timing (ec03347): skew across levels judged between registers, the
  worst pair of each clock reported, and paths into a partition clock
  gate's CLK pin reported apart (they are timed by their slack).

Top run R9
----------

R9 is the top from its floorplan to GDS on R7's views (``make gds-top``,
commit ce67645 for the grid), then the first ECO round of commit 487226c.
Floorplan to routed GDS took about 1 h 25 min, with 0 router violations after
detailed routing (3,505 s). The ECO's fast session listed 544 pins under
10 ps of hold (WNS -6.3 ps at FF, TNS -103.6). The slow session put 8
buffers on the partitions' ``clk_ring`` pins and 10 ``clk_ring`` delay
buffers in 3 levels in front of the top's ring registers, 7 buffers for
slow clock pins and 544 hold cells::

    eco: clk_ring level 0, top registers up to 69.0 ps before their partitions, 5 leaf nets to delay
    eco: clk_ring level 3, top registers up to 24.5 ps before their partitions, 0 leaf nets to delay
    repaired setup WNS     5.8 TNS       0.0  hold WNS   25.6 TNS      0.0 (ps, SS)

Its incremental detailed route stopped on a pin without an access point::

    [ERROR DRT-1231] Pin g_link\[6\].u_rx_slice.out_data\[41\]$_DFF_P_/SI does not have access point

The script then removed every signal wire and routed again on the kept
guides. That route ran 64 optimization iterations and ended with 177
violations (125 M2 and 23 M1 spacing, 26 M2 shorts, 3 others), spread over
the band, 25 of them on nets of the new hold cells. The whole ECO took
5,491 s. R8's ECO, with 571 hold cells, had routed incrementally to 0.

The second round (``make eco2-top``) was started on this database. Its
extraction showed hold WNS -6.9 ps at FF on 2 endpoints (TNS -14.3), and
the top's ring registers still up to 65 ps before their partitions, so it
began a second set of ``clk_ring`` delay buffers after its own hold list,
the very order that R8's first round had. It was stopped, and the round no
longer makes clock edits (``ECO_CLOCK_EDITS=0``). The final report and GDS
were made from the first round's database by hand (the ORFS stages
``do-6_report do-gds`` of the flow variant eco, as ``make final-top`` ran
them before commit ac9d907), and the sign-off command and the project's
checks were run on it with ``-D top=`` pointing at that folder.

Results of R9
-------------

The whole sign-off run on that database (``signoff run
signoff/duddon_ldu.toml -D top=... -j 9 --record``, 3,529 s) read
``signoff/pending`` with R8's rows::

    SIGNOFF FAIL duddon_ldu (not signed off): 24 passed; failed: ir; open: slack, clocks, levels, goals;
    not applicable: frozen, antenna, rebuilt, faults, record

``ir`` failed only because nothing fails under its pending row any more;
the row is gone. Routing, DRC and LVS pass: sign-off's router check, which
runs the checker afresh, found no marker where the ECO's own report had
listed 177. Mutants keep the same survivors as R8 (7, 16, 31 and 102).

======================================= ================== ==================
figure (sign-off unless stated)         R8                 R9
======================================= ================== ==================
static IR, VDD / VSS                    2.01% / 1.98%      1.37% / 1.27%
setup WNS at SS, func                   +8.0 ps            +7.8 ps
hold WNS at FF                          -10.8 ps (3)       -6.9 ps (3)
clock-pin slew at TT                    75.7 ps (15 pins)  74.5 ps (3 pins)
port skew at SS / TT / FF               29.6 / 27.2 / 27.0 26.5 / 21.4 / 20.9
DRC, LVS, routing                       clean              clean
placed cells (top)                      48,914             48,902
assembled standard cells (slvt-share)   290,346            290,334
flat: skew between registers, SS / FF   -105.6 / -79.6 ps  61.2 / 58.4 ps
flat: setup WNS at SS                   -3.8 ps            -1.9 ps
======================================= ================== ==================

The R8 flat figure between registers comes from the rewritten check run
again on R7 + R8 (``make flat-timing``, commit ec03347's scripts). On R7 +
R9 the worst pairs are ``g_link[7].u_tx_slice.out_data[207]`` into link 7's
TX entry on ``clk_core`` (61.2 ps at SS) and the ring node's
``ring_out_data[1]`` into link 0 on ``clk_ring`` (60.3 ps at SS, 44.1 at FF).
Paths into a partition clock gate's CLK pin read -168.3 ps at SS and
-91.4 ps at FF, and are timed by their slack.

Hold. The three misses are one scan hop, ``g_link[4].ring_reset_q[0]`` into
``ring_reset_q[2]``'s SI, whose capture flop the ECO's ``clk_ring`` delay
buffers made later after the hold list was made. This is what the second
round is for.

Clock-pin slew. The grouped buffers took the return pipeline's pins under
the limit. Three pins of link 6's ``ring_reset_q`` flops, at 57.8 ps in
R8, now read 74.5 ps at TT. The ECO's slew test runs after its delay
buffers, with no parasitics on the new nets, and did not flag them. The
path to them was not read further.

Flat setup. The -1.9 ps is a top input port, ``fab_tx_data[70]`` into
``g_link[0].u_tx_slice.out_data[70]``. In the flat session the SDC picks
its reference register among the registers of both levels, whose mean
``clk_core`` arrival lies later than the top's own (847 ps against 738 ps
at the capture flop), so the port's budget counts from a later edge than
at the top's sign-off, where the path meets setup.

The ECO's ``clk_ring`` estimate. After the first round the top's ring
registers measured within 24.5 ps of their partitions on the ECO's
estimate, but the second round's extraction found them up to 65 ps early
again; the flat arrivals on R7 + R9 (the top's 26 ring registers at
414.7 ps mean at SS, the partitions' at 393.7 to 475.2 ps) show the pairs
within 61 ps. The difference between the estimate and the extraction was
not read further.

Checks on the final netlists of R7 and R9
-----------------------------------------

=============================== ============================================
check                           result
=============================== ============================================
``make scan-sim-top``           32 chains through the partitions, shift
                                every bit as expected at +2 and -2 ns,
                                capture 52,283 bits none wrong and 256
                                unknown (frame-bank read data); 3,390 s of
                                simulation
``make mbist-sim``              March C- over all 48 macros through the
                                TAP passes; forced read bits in link 5
                                macro 4 and link 2 macro 1 set fail bits 34
                                and 13 exactly (300 s a run)
``make fourstate-sim``          RTL passes; the netlists fail, ``scan_out``
                                unknown after reset
``make slvt-share``             7.6% of 290,334 standard cells
``make flat-timing``            fails: setup -1.9 ps (SS), hold -6.9 ps
                                (FF); skew between registers 61.2 ps (SS),
                                58.4 ps (FF); 0 nets without parasitics
=============================== ============================================

The partition's scan simulation was not repeated; its netlist is R7's, as
recorded in the first closure record.

Left open
---------

* Hold -6.9 ps at FF and clock-pin slew on 3 pins: a full ``make
  final-top`` with the second ECO round (now without clock edits) was not
  run in this pass.
* The ECO's fallback route: when the incremental detailed route stops on
  DRT-1231, every signal wire is removed and routed again, which took
  about 80 minutes in R9; routing only the nets at the failing pins was not
  tried.
* The partition's port budgets from the top's flat timing (its ``-min 0``
  inputs are still padded at both levels).
* The locked aspect goals, four-state ``scan_out`` and levels, as before.
