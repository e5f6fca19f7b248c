The partition's flow after Release 1.0, through its ECO rounds (run R16)
=========================================================================

R16 is ``make -j1 final-link views-link`` on commit f88067c, whose
partition flow differs from Release 1.0's (23db078) in two changes: the
scan chains keep each clock gate's flops together (commit 064749d, *Hold
cells on scan hops, and scan order by clock gate (trial T3)*), and a chain
that ends at ``scan_out`` ends on a reset flop of the ungated ``clk_core``
(commit 5b01017, *scan_out known after reset (trial T4)*). It ran in the
main checkout with ``build/`` an empty folder, 8 threads a stage, beside
the top's release run of Release 1.0 (7 threads) and ``make handoff``,
from 21:27 UTC on 2026-12-25. No top was built on it.

Stages
------

::

    synth 83 s, floorplan 74 s, global_place 197 s, place 67 s, placed_timing 61 s,
    cts 93 s, cts_timing 148 s, route 2558 s (0 violations), gds 117 s,
    eco 2186 s, eco2 2229 s (320 violations), final 313 s, views 72 s

Against R14 (23db078, the same stages from an empty folder):

=========================================== ============= =============
figure                                      R14           R16
=========================================== ============= =============
standard cells after the clock tree         28,896        26,927
cell area after the clock tree (um2)        4,580         4,374
setup WNS at SS, func, tree (ps)            +87.5         +88.5
hold WNS at FF, func, tree (ps)             +2.1          +6.8
delay cells (HB) in the routed netlist      3,090         1,118
cells in the routed netlist                 29,607        27,199
setup WNS at SS, func, final (ps)           +50.5         +35.2
hold WNS at FF, func, final (ps)            +8.0          +5.5
standard cells of the final database, fill  72,289        69,854
router violations of the final database     0             320
=========================================== ============= =============

Cells are counted as instance lines of the routed and final netlists
(``build/ldu_link/out/routed.v`` and ``final.v``) whose master is an ASAP7
standard cell; delay cells are those whose master starts with ``HB``.

ECO rounds
----------

The first round (R14's lines in *make signoff on a clean checkout of
23db078 (runs R12 to R15)*)::

    before   setup WNS    16.4 TNS       0.0  hold WNS    1.0 TNS      0.0 (ps, both corners)  slew misses 109  cap misses 0
    repaired setup WNS    11.1 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 16  cap misses 0 (new nets without parasitics)
    7 clock split buffers taken out, 3 clock gates moved to an earlier leaf, 4 clock buffers for slow clock pins,
    0 hold buffers by hand, 1136 nets routed again (full detailed route)
    [ERROR DRT-1231] Pin u_tx_framer.g_entry\[3\].entry\[68\]$_DFF_P_/SE does not have access point
    eco: incremental detailed route stopped (DRT-1231); every signal wire removed, full detailed route

The full detailed route ended with 0 violations (12,961 after the first
iteration). Before the round, setup was +16.4 ps (R14: -14.2 ps, T3:
-28.1 ps) and hold +1.0 ps (R14: -7.8 ps); the repair left +11.1 ps of
setup where R14's left +51.0 ps.

The second round, on the full reroute's extraction::

    before   setup WNS   -24.5 TNS    -156.7  hold WNS  -31.6 TNS   -154.8 (ps, both corners)  slew misses 35  cap misses 2
    eco: 4 output port buffers
    repaired setup WNS    43.3 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 1  cap misses 0
    eco: 203 nets routed again
    [ERROR DRT-1231] Pin u_slot_rx.bank_write_data\[114\]$_DFF_P_/SE does not have access point
    eco: incremental detailed route stopped (DRT-1231); every signal wire removed, full detailed route

The second round's incremental route stopped on the pin that stopped T3's
first round, and went to a full reroute too. The partition's ECO has no
retry on the named cell's nets (the top's has), so each stop costs a full
detailed route (about 36 minutes here), and a full reroute moves every
wire after the repair has been judged.

The second round's full reroute did not converge: it stood at 320
violations from its iterations' middle to its end (138 shorts, 89 metal
spacing, 73 end-of-line keep-out, 20 end-of-line and cut spacing; on M2 to
M5 mostly, spread over the partition with the most, 35, in one 10 um
square at x 40 to 50 um, y 100 to 110 um). The final database keeps them.
Its final report, with propagated clocks on the final extraction, has
setup +35.2 ps at SS and hold +5.5 ps at FF in func (R14: +50.5 and
+8.0).

Checks on R16's final database
------------------------------

* Scan (``make scan-sim-link`` on ``build/ldu_link/out/final.odb``):
  4 chains of 1,363 flops, 6 lockup latches, every bit as expected at both
  skews; capture 5,452 bits compared, 0 wrong, 0 unknown.
* Four-state (``python3 scripts/fourstate_sim.py --netlist`` with R16's
  ``final.v`` and R15's top ``final.v``, the top of Release 1.0, whose
  chains end at the partitions' scan inputs and are unchanged by either
  change): ::

      fourstate-sim: 2000 clk_core samples after reset, trst_n X to 0 at time 0 with TCK parked, 0 unknown, lane_tx_valid high in 1994
      fourstate-sim: PASS (netlist, MBIST busy probed on the RTL only)

  The same check on R14's and R15's final netlists fails with
  ``scan_out`` unknown in all 2,000 samples (*Release 1.0 (commit 23db078,
  runs R14 and R15)*). This is the first routed partition netlist on which
  it passes; the assembled pair is not one that ``make signoff`` built,
  since no top has been built on R16's views.

Sign-off of R16's final database
--------------------------------

``signoff run signoff/ldu_link.toml -j 8 --out build/signoff/ldu_link.r16``
(no ``--record``, 503 s, alone on the machine)::

    PASS  slack        72 of 72 items passed, 143 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  drc          3 of 3 items passed, 439 s
    FAIL  clocks       19 of 32 items passed, 489 s
    OPEN  goals        3 of 4 items passed, 0 s
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL ldu_link (not signed off): 26 passed; failed: clocks, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

* Slack: setup +35.2 ps at SS (``u_mbist_collar.enable_q`` to bank 0's
  macro write data), hold +5.5 ps at FF (R14: +50.5 and +8.0).
* Routing and DRC pass: 0 violations, 0 shorts and 0 opens in the
  sign-off command's routing check, and its deck clean on 258 rules,
  although the router's own last count was 320.
* Static IR: VDD 0.43%, VSS 0.47% (R14: 0.43% and 0.48%).
* Cells: 27,822 placed (R14: 30,179), cell area 4,468.2 um2 (R14:
  4,699.5), wire 326,803 um (R14: 316,763); power 62.2 mW.
* Clocks fail: clock-pin slew 197.5 ps at TT against 60 on 6 of 5,458
  pins, the worst ``u_tx_framer.g_entry[2].entry[207]``, and port skew of
  ``clk_core`` 86.9 / 79.1 / 74.2 ps at SS / TT / FF against 50 on 2 of
  3,216 port registers, the worst ``u_tx_framer.g_entry[2].entry[205]``.
* Record fails on cell area and wire length against the figures that
  R14 wrote (``runs/signoff.csv``), as expected of a different flow; the
  run did not write its own.

Cause of the clock misses, as far as read: the leaf net
``clknet_leaf_9_u_tx_framer.g_entry[2].u_gate_entry.clk_gated`` has 8
sinks over 47 um of height (y 115.3 to 162.5 um) from a BUFx12f at
(37.5, 131.0) um, and ``entry[205]`` hangs on an ECO buffer for slow pins
(``eco_clkbuf_312321``) at the leaf's far end. Both rounds judged slew and
skew, placed their clock buffers and then, stopped by DRT-1231, removed
every signal wire, clock nets among them, and routed the whole partition
again; nothing judged the clock nets after that route. R14's rounds
routed incrementally. The wires of that leaf after the full reroute were
not traced, and the placement of ``g_entry[2]``'s flops along one chain
was not compared with R14's.

What R16 settles and what it leaves
-----------------------------------

* The order by clock gate takes the routed partition's delay cells from
  3,090 to 1,118 and its placed cells from 30,179 to 27,822, with routing
  clean at sign-off.
* The chain end on a reset flop makes the four-state check pass on a
  routed partition netlist.
* R16 is not a sign-off candidate: its clocks fail, and its setup margin
  is 15 ps below R14's. The partition's ECO needs the top's retry on
  DRT-1231 (remove the named cell's nets' wires and route incrementally
  again) so that a round does not end in a full reroute after its clock
  repair; that change is not made here.
