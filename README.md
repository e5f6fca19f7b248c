# Duddon-LDU

Duddon-LDU is the link deskew and cycle synchronizer of a logic-emulation chip.
Design nets that cross chips travel as virtual wires, time-slotted over eight
links, and one emulated design cycle moves as one 64-slot frame on every link
in each direction. The block deskews and checks each link's frames, holds them
in ping-pong frame banks, and once all eight links have a complete frame it
swaps the banks and enables the design clock of the fabric. It is built in
ASAP7 at 1.0 GHz in two levels: the link partition `ldu_link`, hardened once
and placed eight times, and the top `duddon_ldu`.

![duddon_ldu routed](doc/img/duddon_ldu.png)

*duddon_ldu after routing and its two ECO rounds (run R15, Release 1.0),
with the ldu_link GDS of run R14 merged into the eight partitions outlined in white.
Macros are grey, the PLL keep-out in the south-west corner is red and the
two placement fences are yellow. Standard-cell rows are slate, shaded from
blue to cyan by the signal wiring on M2 to M7 in 2 um tiles. The thin
magenta lines are the top's M7 straps and its M8 and M9 mesh. Written by
`make picture-top` (`scripts/layout_picture.py`) from
`build/duddon_ldu/out/final.gds`.*

![ldu_link routed](doc/img/ldu_link.png)

*ldu_link after routing and its two ECO rounds (run R14), turned a quarter
turn clockwise so that north is on the right. The four elastic buffers
stand by the lane pins on the left and the two frame banks at the bottom
right. Shading is as above, in 1 um tiles, and the magenta lines are the
partition's M5 and M6 straps. Written by `make picture-link` from
`build/ldu_link/out/final.gds`.*

## Targets and results

Figures come from Release 1.0's run: one `make signoff` on a clean clone
of commit 23db078 with an empty `build/`, run R14 for the partition and
R15 for the top, then `signoff run --release` at both levels on the same
build (`runs/release_1_0.rst`, `runs/signoff_r14.rst`, `runs/table.rst`).
Where a row names R10 or R11 (the earlier `make signoff` on commit
fc1dad5), R14 and R15 gave the same figure; earlier runs are in `runs/`.
`runs/signoff.csv` holds R15's figures for the top and R23's for the
partition (below), as their whole sign-off runs wrote them.

The flow has changed since 23db078: the partition's scan chains keep each
clock gate's flops together (`runs/scan_order.rst`), and its chains that
end at `scan_out` end on a reset flop (`runs/scan_out_reset.rst`). No
`make signoff` of both levels has run on that flow yet. Its partition went
through its ECO rounds and a sign-off run apart in runs R16 to R20
(`runs/signoff_r16.rst` to `runs/signoff_r20.rst`). On commit 79ebe3f (run
R20, `runs/signoff_r20.rst`) its clocks check passes every item: clock-pin
slew 43.8 ps at TT and `clk_core` port skew 32.0 / 26.1 / 24.1 ps at SS /
TT / FF, setup +9.7 ps, hold +7.4 ps. Two data slews miss, 376.0 and
371.6 ps at SS against 320, listed as open with their cause; with that
row and the aspect goal, R20's second whole sign-off run reads SIGNOFF
OPEN (27 passed; open: electrical, goals). No top has been built on its
views.

Release 1.1 is under way. Commit 407bd27 adds a slew pass after the
partition's second ECO round (`runs/slew_pass.rst`), reads one Liberty
release a corner, merges the partition's GDS into the top with one
definition of each cell, writes the hand-off SDC with fixed port budgets
and counts the flat check's top budgets from the top's own registers. Its
`make signoff` on a clean clone with an empty `build/` (run R23 for the
partition, R24 for the top, `runs/signoff_r23.rst`) gave the partition
**SIGNOFF PASS**, in its whole run (27 passed) and in its release run
(29 passed, the lock and the record among them): setup +27.7 ps at SS,
hold +7.4 ps at FF, `clk_core` port skew 31.3 / 25.7 / 23.7 ps, clock-pin
slew 43.1 ps at TT, worst data slew 273.9 ps at SS, static IR 0.427% /
0.473%, 0 routing violations, DRC clean. The top routed with 0
violations and its first ECO round routed incrementally with 0
violations, but its second round stopped with a crash in the repair
step's buffer-removal move, so R24 has no final top. Flat timing of the
first round, run apart, read the lane inputs of the partitions up to
15.5 ps worse than the top's session, because the partition's timing
views are written without the SDC's 5% derate. Commit efb699a takes the
buffer-removal move out of the top's repair, gives the partitions' input
pins 18 ps more hold target in the top's ECO, and stops `make signoff`
after a failed flow. Trial T15 ran its two top ECO rounds on R24's
routed database: both routed with 0 violations, the second round's repair
passed where R24's crashed (setup +6.7 ps on estimates), and flat timing
of its second round passed in the function mode (setup +2.9 ps at SS,
hold +6.2 ps at FF, skew across levels at most 90.6 ps; R24's first
round: hold -14.9 ps); the top then holds 3,509 hold buffers (R15: 650).
Its `make signoff` on a clean clone with an empty `build/` (runs R25 and
R26, `runs/signoff_r25.rst`) started at 21:47:44 UTC on 2026-12-26; by
00:11 UTC it had built the partition to its views with R23's reports line
for line, and the run had not ended when this README was written. The table below still gives
Release 1.0's figures.

| target (the specification's) | ldu_link | duddon_ldu | run |
|---|---|---|---|
| throughput, slot words per 66 cycles each way, at least 64 | 64 / 64 | 64 / 64 (minimum over 8 links) | sign-off bench, R14, R15 |
| lane word to its frame bank, at most 8 cycles | 7 cycles (`FIGURE lane_to_bank_cycles`) | | sign-off bench, R14 |
| last token to the swap in all eight partitions, at most 4 cycles | | 3 cycles (`FIGURE token_to_swap_cycles`, from the ports less two stated latencies) | sign-off bench, R15 |
| supported one-way link delay | 12 cycles (64.00 at 12, 63.52 at 14) | same | bench `+test=workload +delay=12` (earlier runs, `runs/verification.rst`) |
| mutants caught, all / control (bars 85% / 70%) | 93.3% / 85.0% (survivors 2, 6, 98, 101, 108) | 90.0% / 95.0% (survivors 7, 16, 31, 102) | sign-off, R14, R15 |
| coverage, lines / branches (bar 90%) | 99.65% / 99.61% | 99.77% / 99.53% | sign-off, R14, R15 |
| cells (planned 24,000 / 16,000 of own logic; 208,000 assembled as placed) | 23,928 synthesized, 22,344 logic cells, 30,179 as placed | 48,998 placed in the top; 202,045 logic cells over both levels (sign-off); 290,430 standard cells counted by `make slvt-share` | R14, R15 |
| SLVT at most 32% of cells | 8.8% | 7.6% of the assembled cells | `make slvt-share`, R14 + R15 |
| outline about 1:2.5 at 53% / about 11:4 | die 80.352 x 196.560 um (2.446:1), 15,794 um2 | die 741.744 x 270.000 um (2.747:1), 200,271 um2 | R14, R15 |
| setup at SS and hold at FF after routing (sign-off) | setup +50.5 ps, hold +8.0 ps | setup +8.4 ps, hold +8.9 ps, met in every mode (R11: setup +4.8 ps) | R14, R15 |
| data slew at most 320 ps | met | met at SS, TT and FF (worst 264.5 ps at SS) | R14, R15 |
| port skew at most 50 ps at SS, TT and FF | 44.5 / 37.9 / 34.4 ps | 28.9 / 26.2 / 26.0 ps | R14, R15 |
| clock-pin slew at most 60 ps at TT | 45.7 ps | 53.7 ps, 0 of 9,043 pins over (R11: 62.5 ps on 2 pins, `scan_lockup_24_1/CLK` behind link 6's `ring_reset_q` flops) | R14, R15 |
| skew across levels at most 100 ps, flat timing | | between registers 60.0 ps (`clk_core`) and 86.7 ps (`clk_ring`) at SS, 57.7 and 60.6 ps at FF; flat hold +2.8 ps at FF; flat setup -2.6 ps at SS on one top input port (`fab_tx_data[1162]`) | `make flat-timing`, R14 + R15 |
| static IR, 0.6% partition / 1.8% top | VDD 0.43%, VSS 0.48% | VDD 1.37%, VSS 1.27% | R14, R15 |
| DRC, LVS and routing | clean | clean | R14, R15 |
| scan shift through every chain and one capture cycle, final netlists | 4 chains, every bit as expected at both skews; capture 5,452 bits, none wrong | 32 chains through the partitions, every bit as expected at both skews; capture 52,283 bits, none wrong, 256 unknown (frame-bank read data) | `make scan-sim`, R14 + R15 |
| MBIST March C- through the TAP, final netlists | all 48 macros pass; a forced read bit sets exactly its macro's fail bit (link 5 macro 4, link 2 macro 1) | same run, flat | `make mbist-sim`, R14 + R15 |
| no control output unknown after reset | RTL passes | netlist fails: `scan_out` is unknown after reset | `make fourstate-sim`, R14 + R15 |
| floorplan targets (outline, utilization, pins, chains) | pass | pass | `make check-floorplan`, R14, R15 |
| sign-off (`signoff run`, whole) | OPEN: only the locked aspect goal, which names figures the command does not measure | FAIL only on the stale pending row of R11's clock-pin slew, which nothing fails under any more (the row is gone after 23db078); 26 checks pass, DRC, LVS, routing, IR, equivalence, RTL, gate-level simulation, electrical, slack, bench, mutants and coverage among them; open on levels and the aspect goal | R14, R15 |
| sign-off (`signoff run --release`) | FAIL on the aspect goal alone (28 passed, record 19 of 19) | SIGNOFF FAIL: 27 passed; failed: clocks (the stale row), levels, goals (the aspect goal); record 19 of 19 | R14, R15 |

## Release 1.0

Release 1.0 is commit **23db078**. On a clean clone of it with an empty
`build/`, `make signoff` built both levels and ran every sign-off and
check (runs R14 and R15), and `signoff run --release` ran at both levels
on the same build (`runs/release_1_0.rst`). The table above gives that
run's figures.

| level | `make signoff` (whole) | `signoff run --release` |
|---|---|---|
| `ldu_link` (R14) | SIGNOFF OPEN: 27 passed; open: goals (the aspect goal alone) | SIGNOFF FAIL: 28 passed; failed: goals (the aspect goal alone) |
| `duddon_ldu` (R15) | SIGNOFF FAIL: 26 passed; failed: clocks (only the stale pending row of R11's clock-pin slew; clock-pin slew passes at 53.7 ps); open: levels, goals | SIGNOFF FAIL: 27 passed; failed: clocks (the stale row), levels, goals (the aspect goal); record 19 of 19 |

**The block is not signed off at Release 1.0.** What stops it: both
locked aspect goals divide figures that the sign-off command does not
measure, so they error although the measured aspects lie inside their
bounds; the top's levels check needs the partition's PASS; and two of the
project's own checks fail on the final netlists (flat timing, setup
-2.6 ps at SS on one top input port; four-state simulation, `scan_out`
unknown after reset). The top's clocks check fails on one item only:
23db078's pending list still held R11's clock-pin slew row, which nothing
fails under at R15 (the row is gone on later commits). The hand-off views
of the release build with
`make handoff` (26 views, 266 s).

## Status

The design is **not signed off**: neither level has SIGNOFF PASS. Release
1.0 is marked on commit 23db078 with the verdicts above. What is closed
and what is open, as of the commit that carries this README:

Closed
- Specification (`doc/`), with the interface, register map, design review
  and integration notes, checked against the frozen RTL and the R5 to R8
  databases.
- Murphi models of the message protocol and the token-to-swap pipeline
  (`make model`), Python reference model and its two-chip analysis
  (`model/`).
- RTL of both levels, frozen at commit 0071c68 (last RTL change b416b12).
- Benches of both levels pass under the sign-off command, with 64 slot
  words per 66 cycles each way and both latency figures within bounds;
  mutants and coverage meet their bars.
- One `make signoff` from a clean checkout with an empty `build/` builds
  both levels and runs every sign-off and check (R14, R15, Release 1.0).
- The partition (R14): every sign-off check passes but the aspect goal.
- The top (R15): setup and hold in every mode, data slew, port skew,
  clock-pin slew (53.7 ps against 60, which R11 missed), static IR (1.37%
  against 1.8%), equivalence, RTL, DRC, LVS, gate-level simulation and
  routing; its ECO rounds end with 0 router violations.
- Skew across levels between registers, flat on R14 + R15: 60.0 and
  86.7 ps at SS, within 100 ps.
- Scan shift through all 32 chains of the assembled block and one capture
  cycle, and MBIST March C- over all 48 macros through the TAP, on the
  final netlists of R14 + R15.
- `make handoff` builds all 26 hand-off views of both levels with a
  manifest (R14 + R15, 266 s).
- The integration notes and the scan chapter give the as-built figures of
  R10 and R11 (clock arrivals, IR drop, power, the TDO delay, the scan and
  MBIST simulations); R14 and R15 gave the same static IR, power and
  `clk_core` arrivals, and `clk_ring` arrivals at the top up to 0.3 ps
  earlier.

Open
- The locked aspect goals now divide the die figures that the sign-off
  command measures (`signoff/*.limits.toml`), so the pending rows of both
  goals are gone. The partition's goals pass in R23 (aspect 2.446); the
  top's have not been judged on a final top yet (R15's die: 2.747).
  The top's levels check needs the partition's PASS, which R23 gives on
  407bd27; efb699a leaves the partition's flow unchanged.
- Flat timing (R14 + R15, as R10 + R11): setup -2.6 ps at SS on one top
  input port, whose budget the flat session counted from a reference
  register of both levels; the top's own sign-off meets it by +8.4 ps.
  Since cf1394e the flat session ranks only the top's registers, as the
  top's sign-off does. Run apart on R24's first ECO round with R23's
  partition, it gave setup +1.4 ps at SS (as the top's own session) and
  hold -14.9 ps at FF, 623 of 625 misses on lane registers inside the
  partitions: the partition's views carry no derate, and the top read
  those pins up to 15.5 ps better than flat timing. Commit efb699a gives
  a partition's input pin 18 ps more hold target in the top's ECO
  (`runs/signoff_r23.rst`); with it, trial T15's second round passes the
  check in the function mode (hold +6.2 ps at FF, setup +2.9 ps at SS
  across the levels). No final top has been built with it yet.
- Four-state simulation fails on the final netlists: `scan_out` is unknown
  after reset, since each chain ends on a latch behind unreset flops. The
  partition's chains now end on a reset flop, and the check passes on a
  global-placed netlist with that change (trial T4,
  `runs/scan_out_reset.rst`), on R16's routed partition netlist with
  R15's top netlist, and on R23's final partition netlist with R24's
  first-round top netlist (0 unknown); no final top netlist of this flow
  exists yet.
- Hold padding. Traced on R14 and R15 after the clock tree
  (`runs/scan_order.rst`): 2,146 of the partition's 3,091 delay cells sit
  on scan hops, nearly all between flops of different clock gates, and 320
  on its input paths; three in four of the top's 13,730 pad its input
  paths, whose locked `-min 0` budgets count from a reference register on
  another branch of its tree, and 2,919 sit on its scan hops. Lane inputs
  are padded at both levels (818 cells at the top, 264 in each partition).
  The partition's chains now keep each clock gate's flops together: in a
  trial to detailed routing (T3) its delay cells after global routing fell
  from 3,117 to 1,376, with 0 routing violations, but no `make signoff`
  has run on it. The port budgets of the partition are still its own
  `-min 0`, and the flat setup miss above sits behind two hold cells on a
  top input port.
- The partition's flow after 23db078 (runs R16 to R20,
  `runs/signoff_r16.rst` to `runs/signoff_r20.rst`): its routed netlist
  has 1,118 delay cells against R14's 3,090, and the four-state check
  passes on R16's final netlist with Release 1.0's top netlist. Both ECO
  rounds route incrementally to 0 violations since d40e5c9 (R17). Its
  clocks close in R20 (79ebe3f): the first ECO round moves a register far
  from its clock leaf onto a nearer leaf of its own tree, takes split
  buffers out in pairs, and gives the clock nets it changes their global
  routes before the repair's nets; clock-pin slew 43.8 ps at TT (R17:
  224.6) and `clk_core` port skew 32.0 ps at SS (R17: 96.2). Two data
  slews miss, 376.0 and 371.6 ps at SS against 320 (R18: 320.1 ps on one),
  on 40 um nets that the second round's route laid with a detour through
  the channel beside the frame banks; the second round judged slew before
  its own route. With them listed as open, R20's verdict is SIGNOFF OPEN
  (27 passed; open: electrical and the aspect goal). Commit cf1394e adds
  the slew pass that closed both in trials T10 and T11 (mended in
  407bd27 for names with brackets), and its pending list holds no row for
  them. A
  bounded cluster diameter in the clock tree stage (trial T8) hung single
  sinks on trunk nets and is not taken (`runs/clock_sinks.rst`). R23
  (`make signoff` of 407bd27) judged this flow: SIGNOFF PASS, whole and
  under `--release`; the top of that run did not reach its final database.
- The items of `signoff/pending`, each with its figure. Since cf1394e the
  list is empty, for the run of Release 1.1.

## Known weaknesses

- The partition's timing views are written by `write_timing_model` at
  nominal delays, without the SDC's 5% derate, so each input pin's hold
  and setup constraint is optimistic by the derate on the partition's own
  clock and path (13.4 to 17.7 ps of hold at FF on R23's partition). The
  top's ECO covers it with a fixed 18 ps more hold target and 20 ps less
  setup room at those pins, measured on R23's partition; a partition whose
  clock or input paths grow needs it measured again. The sign-off
  command's top run reads the same views.
- The top's clock tree is balanced at SS. At FF the partitions' `clk_core`
  registers sit 22.7 ps after the top's mean (R24), so the lane inputs
  from the top's ports need that much more hold at the fast corner, which
  the top's ECO pads with delay cells (1,219 in R24's first round).
- Until efb699a, `make signoff` went on to the top's part when the
  partition's part failed, and the top's `make final-top` then ran the
  failed partition stage once more (27 minutes in run R21); it also
  judged a top whose flow had failed (R24). It now stops after a failed
  flow of either level.

- A ring read of COUNT or STATUS can return a torn value, since its four
  bytes leave the node in four `clk_ring` cycles while the snapshot reloads
  every six; software reads twice (register map, torn reads).
- The top bench's `token_to_swap_cycles` is measured between ports and
  takes off two stated latencies (7 cycles lane to bank, 2 cycles swap to
  fabric port), because the sign-off bench may not probe inside the design.
- Top mutant 7 (MBIST element 4 data) survives: it inverts the March
  background in every element, which no port shows (`runs/verification.rst`).
- Release 1.0's top GDS holds 165 library and via cells shared with
  `ldu_link` with every shape twice, from the flow's merge of the
  partition's GDS. Since cf1394e the flow writes the top with `ldu_link`
  empty and `scripts/merge_gds.py` fills it, keeping one definition of
  each cell (a partition via cell that differs from the top's own is
  renamed), and `make gds-check` fails on the old merge. On the real top
  (R24's routed GDS) the merge kept 133 shared cells from the top and took
  31 library cells and 8 others from the partition, and `scripts/gds_check.py`
  passed on it, run apart; no final top GDS of this flow exists yet.
- The ECO's incremental detailed route (both levels, `flow/eco_route.tcl`)
  first routes again every net with a wire end on one of its pins in a
  router worker that holds none of the pin's access points, for the
  router's first three iterations, which open every worker: in R17 4,695
  and 4,363 nets in the partition's two rounds, about a fifth of its nets,
  moved after the round's repair was judged. The router's later iterations
  open only workers with violations, and could still stop so; a stop then
  clears the named cell's nets and routes again, twice, before a full
  reroute. The search uses each pin's preferred access point from the
  database, not all of them. At the top (R24's first round) the search
  routed 7,248 nets again beside the round's 2,464, and the round ended
  with 0 violations in 37 minutes, with no stop (R11: its retry ended
  with 189 router violations after 64 iterations).
- The partition's most crowded routing lies in the channel between the
  transmit framer's entries and the frame banks' pins (x 35 to 46 um).
  Nets that an ECO round routes again there can detour: a clock leaf took
  126 to 143 um of wire for pins 6 by 32 um apart (trials T6, T7, run R19)
  until 79ebe3f routed the changed clock nets first, and the second round's
  data nets still do (R18, R20: 35 to 39 fF on 40 um nets, the open slew
  misses). The first round's repair also judges new nets on estimates.
  Since cf1394e a slew pass after the second round judges its own
  extraction and repairs what is over 304 ps with only the changed nets
  routed again (trials T10 and T11 closed R20's two misses with two
  repeaters, `runs/slew_pass.rst`); the channel itself is unchanged.
- The top ECO judges its `clk_ring` delay buffers on estimated parasitics:
  in R9 and R11 it stopped at 24.5 ps from the partitions, and the
  extraction afterwards read up to 65 ps in R9.
- The hand-off SDC files of Release 1.0 count port budgets from the mean
  clock arrival through the sign-off command's own SDC procedures. Since
  cf1394e `make handoff` writes one SDC per mode and corner with the
  budgets as fixed delays, and the manifest gives each reference pin and
  its arrival; tried on R20's partition (every port within 0.005 ps of the
  sign-off procedures), not yet on a top.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the partition's flow through global
placement with its checks, the floorplan check, and `signoff run --early` on
the placed partition and the synthesized top.

| target | does |
|---|---|
| `make synth-link`, `floorplan-link`, `place-link` | partition flow, outputs in `build/ldu_link/out/` |
| `make abstract-link` | abstract and timing views of the placed partition, in `build/ldu_link/abstract/`, for early work on the top |
| `make cts-link`, `route-link`, `gds-link` | partition clock tree, routing, GDS of the routed database |
| `make eco-link`, `eco2-link`, `final-link`, `views-link` | the two ECO rounds, final database and GDS, timing views one corner a session |
| `make synth-top`, `floorplan-top`, `place-top` | top flow, outputs in `build/duddon_ldu/out/` |
| `make cts-top`, `route-top`, `gds-top`, `eco-top`, `eco2-top`, `final-top` | top clock tree to final database, on the partition's views, with two ECO rounds |
| `make signoff` | every level to GDS, the sign-off command on each (figures recorded in `runs/signoff.csv`), and the floorplan check, four-state simulation, flat timing, SLVT share, scan and MBIST simulations on the final netlists; the top's synthesis runs beside the partition's flow, the partition's sign-off beside the top's flow and the checks beside the top's sign-off, with their logs in `build/logs/` |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode and corner (port budgets as fixed delays) for both levels, from the final databases, into `build/handoff/` with `manifest.json` and `manifest.txt` (level, corner or mode, size, sha256, commit); fails when a view is missing or older than its database |
| `make picture`, `picture-top`, `picture-link` | the layout pictures in `doc/img/`, from each level's final GDS |
| `make checks`, `gds-check`, `scan-sim`, `mbist-sim` | four-state simulation, flat timing, SLVT share; one definition of each cell in both levels' GDS; scan shift and one capture cycle; MBIST through the TAP |
| `make bench-link`, `bench-top` | benches and mutants under the sign-off command |
| `make model` | Murphi models of the protocol (needs Debian's `rumur`; outside CI) |
| `make test-model` | reference model self-test |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, Python 3, and `rumur` for the protocol models. The
kit is ASAP7 as installed with the flow.

## Contents

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | our simulation models of the two SRAM macros |
| `tb/` | self-checking benches of both levels and the far-chip model |
| `model/` | Python reference model, system model and Murphi models |
| `tests/cases/` | test inputs written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, hooks and floorplan scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, register map, design review, integration notes |
| `runs/` | run table and records of the runs that decided something |
