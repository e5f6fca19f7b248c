The partition's ECO rounds routed incrementally: the cause of DRT-1231 (run R17)
===============================================================================

R17 is ``make -j1 final-link views-link`` on commit d40e5c9 in the main
checkout with ``build/`` an empty folder, 8 threads a stage, from 02:25 UTC
on 2026-12-26, followed by a sign-off run apart
(``signoff run signoff/ldu_link.toml -j 12 --out build/signoff/ldu_link.r17``,
no ``--record``). Its partition flow is R16's (f88067c: scan order by clock
gate, chain end on a reset flop); only the ECO's routing step differs. No
top was built on it. The stages through GDS give the same routed netlist as
R16 (27,199 cells, 1,118 delay cells), as a flow at a fixed thread count
should.

Stages
------

::

    synth 76 s, floorplan 66 s, global_place 110 s, place 47 s, placed_timing 39 s,
    cts 64 s, cts_timing 108 s, route 2872 s (0 violations), gds 118 s,
    eco 2433 s, eco2 2387 s, final 271 s, views 79 s

The ECO stage's time above is that of its second start; its first start
is described below.

Why the incremental route stopped
---------------------------------

Both of R16's ECO rounds, trial T3's first round and every retry tried
since stopped in the incremental detailed route with DRT-1231 (*Pin ...
does not have access point*) on a scan flop that the ECO had not touched,
a different one at each retry. Two probes on R17's routed database, each
an OpenROAD session apart at 4 threads, settle where it comes from:

* The incremental detailed route with **no edit at all** stops the same
  way, right after pin access, on ``u_tx_framer.g_entry[3].entry[68]``'s
  SE pin, the pin that stopped R16's first round. It does so both on the
  final database of the flow (fill removed, global routing opened and
  closed incrementally, as the ECO does) and on the route stage's own
  database. The ECO's edits are not the cause.
* That pin (an SDFHx1, mirrored, at x 14.742 um) has an M2 shape from
  x 14.953 to 15.971 um. The net's wire holds an M2 path along that shape
  which the router cut at x = 15.960 um, the edge between two of the
  detailed router's workers (7 global routing cells of 0.570 um; 15.960 um
  is 28 cells from the origin). The pin's access point lies at x = 15.957
  um, 3 nm to the left of that edge.

The detailed router, in an iteration that opens every worker, takes each
pin of a net that an existing wire touches at an end point inside the
worker, and then offers the router only those access points of the pin
that lie inside the worker. The right-hand worker holds the wire's end
point on the pin but none of its access points, and stops with DRT-1231.
In the flow's own route the wires are the router's and its later
iterations open only workers with violations, so the case did not arise.

The fix (``eco_boundary_nets`` in ``flow/eco_route.tcl``, both levels):
before the incremental route, every net with a wire end point on one of
its pins, in a worker of the router's first three iterations that does not
hold the pin's preferred access point, loses its wires and is routed again
from its global routing guides like a new net. The three iterations open
every worker, 7 routing cells square, shifted by 0, -2 and -5 cells (the
router's schedule). A search over the first iteration's workers alone
cleared 1,776 nets in R17's first round, whose route then passed the first
two iterations and stopped in the third, on ``g_entry[2].entry[102]``'s D
pin; the search for that iteration's workers alone finds exactly that
pin's net (net5719) on the routed database, and the first iteration's and
the second's do not. That start was stopped during its retry, and the
stage ran again with the three iterations' search.

ECO rounds
----------

First round::

    before   setup WNS    16.4 TNS       0.0  hold WNS    1.0 TNS      0.0 (ps, both corners)  slew misses 109  cap misses 0
    repaired setup WNS    11.1 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 16  cap misses 0 (new nets without parasitics)
    eco: 1136 nets routed again
    eco: 20086 nets with a pin across a global routing cell edge, 4695 of them wired to it in a worker without its access point
    eco: 4695 more nets routed again for pins across a worker edge
    7 clock split buffers taken out, 3 clock gates moved to an earlier leaf, 4 clock buffers for slow clock pins,
    0 hold buffers by hand, 1136 nets routed again (incremental, 4695 nets for pins across a worker edge detailed route)

Router violations after its iterations: 20,121, 1,732, then 29, 4, 3 and
0 at its end, 37 minutes at 8 threads. (The report line's wording puts
"detailed route" after the count; the stage's key includes the script, so
the wording stays as run.)

Second round, on the first round's extraction::

    before   setup WNS   -18.4 TNS    -137.3  hold WNS  -35.1 TNS   -177.6 (ps, both corners)  slew misses 34  cap misses 2
    eco: 4 output port buffers
    repaired setup WNS    32.9 TNS       0.0  hold WNS    8.0 TNS      0.0 (ps, both corners)  slew misses 0  cap misses 0
    eco: 184 nets routed again
    eco: 20644 nets with a pin across a global routing cell edge, 4363 of them wired to it in a worker without its access point
    4 output port buffers, 184 nets routed again (incremental, 4363 nets for pins across a worker edge detailed route)

Router violations: 16,619, 1,296, then down to 0 at its end.

Both rounds routed incrementally to 0 violations, for the first time in
the partition's flow since the scan order by clock gate. Each still moved
about a fifth of the partition's nets after its repair had been judged:
the second round starts from hold -35.1 ps (R16: -31.6 ps), and the final
netlist has 1,592 delay cells against 1,118 in the routed one.

Final database
--------------

=========================================== ============= ============= =============
figure                                      R14           R16           R17
=========================================== ============= ============= =============
delay cells (HB) in the routed netlist      3,090         1,118         1,118
cells in the final netlist                  --            --            27,811
delay cells in the final netlist            --            --            1,592
router violations of the final database     0             320           0
setup WNS at SS, func, final (ps)           +50.5         +35.2         +35.4
hold WNS at FF, func, final (ps)            +8.0          +5.5          +5.8
clock-pin slew at TT, worst (ps)            within 60     197.5         224.6
port skew of clk_core at SS (ps)            within 50     86.9          96.2
=========================================== ============= ============= =============

The flow's clock report of the final database at TT::

    clk_core  5325 pins  latency mean 252.5  min 215.5  max 346.4  spread 130.9  slew max 224.6 at u_tx_framer.g_entry[2].entry[207]$_DFF_P_/CLK

Sign-off of R17's final database
--------------------------------

::

    PASS  slack        72 of 72 items passed, 149 s
    PASS  drc          3 of 3 items passed, 385 s
    PASS  routing      6 of 6 items passed, 410 s
    FAIL  clocks       19 of 32 items passed, 360 s
            fail port_skew/func/SS/clk_core: 0.09624 ns (at most 0.05), u_tx_framer.g_entry[2].entry[205]$_DFF_P_/CLK at 0.3996, mean 0.3033; 2 of 3216 port registers over
            fail slew/func/TT: 224.62 ps (at most 60), u_tx_framer.g_entry[2].entry[207]$_DFF_P_/CLK; 7 of 5458 pins over
    FAIL  record       (cell area 4,467 and wire length 327,190 um against R14's recorded 4,699.5 and 316,760)
    SIGNOFF FAIL ldu_link (not signed off): 26 passed; failed: clocks, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed (lock, design, bench, placement, grid, size,
structure, equiv, coverage, crossings, lvs, parasitics, electrical,
corners, macros, power, ir, gatesim, exceptions, constrained, sdc); goals
is open on the aspect goal as before. Figures: setup +35.4 ps at SS, hold
+5.8 ps at FF, static IR 0.47%, power 62.2 mW, 27,811 placed cells, cell
area 4,467 um2, utilisation 56.5%.

What R17 settles about the clock miss
-------------------------------------

R16's record read the clock miss as a result of the full reroutes, which
moved every clock wire after the repair. R17 routes incrementally and
keeps most clock wires (the search finds 320 clock nets on the routed
database, for the three iterations), and the miss is the same: it is not
the reroute.

The leaf comes from the clock tree stage. In ``build/ldu_link/out/cts.odb``
the leaf ``clknet_leaf_9_u_tx_framer.g_entry[2].u_gate_entry.clk_gated``
already has its 8 sinks from y 115.3 to 162.0 um on a BUFx12f at (37.5,
131.0) um: six within 16 um below it, ``entry[207]`` 16 um above and
``entry[205]`` at (40.9, 162.0), 31 um above. The stage's own estimate
gave a worst slew of 34.9 ps over the whole tree. After routing, the first
ECO round found ``entry[205]``'s pin slow and put it behind a BUFx12f
(``eco_clkbuf_312321``) placed beside it, at (41.85, 162.54) um, whose
input hangs on the far end of the same leaf: the leaf's wire stays as
long, with that buffer's input as its far load; ``entry[207]``, halfway up the same wire, then has 224.6 ps. The
leaf's routed wire length and layers were not read. The fix belongs in the
clock tree (a sink this far from its leaf should go to a nearer one, such
as leaf 8 at (35.7, 159.3) um) or in the ECO's buffer for slow pins, which
should take the far sinks onto a net of their own driven from the leaf's
driver instead of hanging on the far end of it; neither is made here.

Layout picture
--------------

``runs/img/ldu_link_r17.png`` is R17's final GDS drawn by
``scripts/layout_picture.py`` with the arguments of ``make picture-link``
(``--tile 1 --turn --straps 5 6``), written to ``runs/img/`` so that the
README's picture of Release 1.0's partition stays as it is.
