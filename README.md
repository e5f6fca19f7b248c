# Duddon-LDU

Duddon-LDU is the link deskew and cycle synchronizer of a logic-emulation chip.
Design nets that cross chips travel as virtual wires, time-slotted over eight
links, and one emulated design cycle moves as one 64-slot frame on every link
in each direction. The block deskews and checks each link's frames, holds them
in ping-pong frame banks, and once all eight links have a complete frame it
swaps the banks and enables the design clock of the fabric. It is built in
ASAP7 at 1.0 GHz in two levels: the link partition `ldu_link`, hardened once
and placed eight times, and the top `duddon_ldu`.

![duddon_ldu placed](doc/img/duddon_ldu.png)

*duddon_ldu after placement (run P2): the eight partitions along the south
edge, the PLL keep-out at the south-west corner, the fabric slices above
each partition and the cycle synchronizer between links 3 and 4. Written by
`make picture` (`scripts/layout_picture.py`).*

## Targets and results

Figures below are from the runs named in `runs/table.rst`; commit hashes
name the sources each run used.

| target (the specification's) | ldu_link | duddon_ldu | run, commit |
|---|---|---|---|
| throughput, slot words per 66 cycles each way, at least 64 | 64.00 / 64.00 | 64.00 / 64.00 (minimum over 8 links) | bench `+test=workload`, 32248b7 |
| supported one-way link delay | 12 cycles (64.00 at 12, 63.52 at 14) | same | bench `+test=workload +delay=12`, reference model sweep |
| mutants caught, all / control (bars 26 of 30, 14 of 20) | 28 / 17 | 27 / 19 | `signoff --only mutants`, 32248b7 |
| coverage, lines / branches (bar 90%) | 99.65% / 99.61% | 99.77% / 99.53% | `signoff --only coverage`, 32248b7 |
| cells (planned 24,000 / 16,000 of own logic) | 23,928 at synthesis, `TX_SKID_DEPTH` 7 | 24,472 at synthesis | S1 1aa0c87, P2 31a4fdd |
| SLVT at most 32% of cells | 14.1% synthesized, 8.9% routed | 1.1% routed; 7.5% of 286,227 cells assembled | `make slvt-share` on the routed databases |
| outline about 1:2.5 at 53% / about 11:4 | core 78.2 x 194.4 um, 52.9% | die 741.7 x 270.0 um (2.75:1) | P1, P2 |
| channels at most 12 um, 60 x 60 um keep-out | | 4.32 um channels, keep-out at the south-west | P2 |
| placed WNS at SS in every mode, no worse than -50 ps | +185.5 ps (func, capture, mbist), +767.8 ps (shift) | +33.6 ps (func, capture, mbist), +227.6 ps (shift) | P1, P2 |
| setup and hold at SS and FF after routing (sign-off), flat skew at most 100 ps | setup +47.4 ps SS, hold +2.8 ps (after two ECO rounds) | R2: setup -7.5 ps SS, hold -9.3 ps FF (21 and 348 endpoints); R6: setup -81.1 ps SS (scan lockups into the partitions, timed at 1 GHz), hold -9.9 ps FF (154 endpoints), before any ECO; flat timing: on R1 and R2, setup -227.2 ps SS, hold -4.9 ps FF, skew across levels 132.6 ps SS and 90.5 ps FF (3,094 nets without parasitics, not yet diagnosed) | R5 89bd869, R2 63e7a2d, R6 33b33b2, ECO 0c74cd5 |
| static IR, 0.6% partition / 1.8% top | 0.48% | R2: VDD 2.43%, VSS 9.82% (first row above the partitions had no strap via); R6: VDD 2.44%, VSS 2.65%, both at partition centres | R5, R2, R6 |
| scan chains balanced within 2%, lockups | 4 x 1,363 flops, 6 lockup latches | 32 chains of 1,630 to 1,653 flops (1.41%), 46 lockup latches | scan check at placement, 3274a9d |
| scan shift through every chain, routed netlists | 4 chains, 2,746 cycles, every bit as expected at both clock skews | 32 chains through the partitions, 3,354 cycles, every bit as expected | X1 `make scan-sim` on R1 and R2 |
| MBIST March C- through the TAP on the routed netlist | all 48 macros pass; a forced bit sets exactly its macro's fail bit (flat, both levels) | | M1, `make mbist-sim MBIST_VIEW=final`, d87ea59 |
| sign-off (`signoff run`, whole) | OPEN: only clocks (port skew 54.2 ps against 50 at SS); 28 checks pass, DRC, LVS, IR, equivalence and RTL among them | R2 (whole): FAIL on slack, electrical, ir, clocks, levels, record; DRC, LVS, equivalence, RTL, gatesim, crossings pass. R6: on its routed database, all checks but DRC, bench, coverage, mutants and record: FAIL on clocks (port skew 107.7 ps at SS), open on slack, electrical, ir, levels; equivalence, RTL, LVS, gatesim, routing, crossings, sdc, constrained, exceptions pass | R5, R2, R6 |

## Status

The design is **not signed off**. What is closed and what is open, as of
the commit that carries this README:

Closed
- Specification (`doc/`), with the interface, register map, design review
  (R1 to R8 and S1 to S5) and integration notes.
- Murphi models of the message protocol and the token-to-swap pipeline
  (`make model`, nine runs, each under five minutes), Python reference
  model and its two-chip analysis (`model/`).
- RTL of both levels, frozen at commit 0071c68 (last RTL change b416b12).
- Benches of both levels pass under the sign-off command, with 64.00 slot
  words per 66 cycles each way; mutants and coverage meet their bars.
- Constraints by mode for both levels; `signoff run --early` passes on the
  placed partition and the synthesized top.
- Both levels placed at full size at 1.0 GHz with positive setup slack at
  SS in every mode (runs P1, P2).
- Scan chains stitched in placement order with lockup latches, balanced
  within 2% at both levels; shift simulation through every chain
  (`make scan-sim`).
- Four-state simulation with TCK parked and `trst_n` low
  (`make fourstate-sim`), MBIST through the TAP on the routed netlists
  (`make mbist-sim`, run M1), scan shift through every chain on the routed
  netlists of both levels (run X1).
- Both levels routed to GDS with no router violation, DRC and LVS clean
  under the sign-off command, and a whole sign-off run at each level: the
  partition after its two ECO rounds (run R5), the top on its first routed
  database (run R2).
- The partition's setup, hold, slew, IR, equivalence, RTL match and every
  other check but one pass (run R5); its figures are in `runs/signoff.csv`.

Open
- Port skew in the partition: the first TX skid entry's gated clock branch
  arrives 54.2 ps after the mean of the port registers at SS, against 50.
  The fix belongs in the clock tree step.
- Sign-off of the top. The whole run on R2 fails on slack (setup -7.5 ps
  at SS, hold -9.3 ps at FF), data slew, IR (VSS 9.82%, VDD 2.43%), port
  skew across gated and free branches (105 ps at SS) and the clock slew of
  one partition's ring reset flops, and on levels and record because the
  partition does not pass yet. Run R6 rebuilt the top with the grid halo
  fixed, the TAP out of scan and an ECO on the partition's final views:
  its routed database passes equivalence, RTL, LVS, gate-level simulation and routing, and IR fell to 2.65% (VSS), still over the top's share (1.6% then, 1.8% now). Its ECO (2,376 delay cells for hold, slew repair) left 296 router violations after 64 iterations of a full detailed route, so R6 was judged before its ECO, with hold -9.9 ps at FF and setup -81.1 ps on the scan paths from the lockup latches into the partitions, which func mode times at 1 GHz. Its port skew is 107.7 ps at SS, the gated slices against the free top registers. The top's DRC was judged on R2 only, and R6's goals check had no bench figure because the bench was left out of that run.
- Cross-level skew in flat timing: run on R1 and R2, 132.6 ps at SS and 90.5 ps at FF against 100, and setup -227.2 ps at SS on a partition input whose hold cell reads 1,032 ps in the flat session, where 3,094 nets have no parasitics; not yet run on R5 and R6.
- The items of `signoff/pending`, each with its figure.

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
| `make cts-top`, `route-top`, `gds-top`, `eco-top`, `final-top` | top clock tree to final database, on the partition's views |
| `make signoff` | every level to GDS, the sign-off command on each, then the project's checks |
| `make checks`, `scan-sim`, `mbist-sim` | four-state simulation, flat timing, SLVT share; scan shift; MBIST through the TAP |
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
