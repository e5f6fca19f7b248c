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
| setup and hold at SS and FF after routing (sign-off), flat skew at most 100 ps | setup -14.2 ps SS, hold -2.2 ps FF (2 and 5 endpoints, before the ECO) | setup -7.5 ps SS, hold -9.3 ps FF (21 and 348 endpoints, before the ECO); flat timing not run | R1 d87ea59, R2 63e7a2d |
| static IR, 0.8% partition / 1.6% top | 0.48% | VDD 1.75%, VSS 9.77% (grid halo next to the partitions) | R1, R2 |
| scan chains balanced within 2%, lockups | 4 x 1,363 flops, 6 lockup latches | 32 chains of 1,630 to 1,653 flops (1.41%), 46 lockup latches | scan check at placement, 3274a9d |
| MBIST March C- through the TAP on the routed netlist | all 48 macros pass; a forced bit sets exactly its macro's fail bit (flat, both levels) | | M1, `make mbist-sim MBIST_VIEW=final`, d87ea59 |
| sign-off (`signoff run`, whole) | FAIL: slack, electrical, clocks, record; all else passes (DRC 0, LVS, IR, gatesim, equivalence, crossings) | FAIL on the routed database before its ECO: slack (-7.5 ps SS, -9.3 ps FF hold), electrical, ir (VSS 9.8%), equiv, rtl; LVS, gatesim, crossings, routing pass (run R2, listed in `signoff/pending`) | R1, R2 |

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
  (`make mbist-sim`, run M1).

Open
- Sign-off of both levels. The partition (run R1) fails on setup
  (-14.2 ps at SS), hold (-2.2 ps at FF), data slew, port skew and one
  lockup latch's clock slew; its ECO stage repairs them before rerouting but
  its incremental route stopped on a pin-access error (DRT-1231). The top
  is routed with no router violation (run R2), but its ECO stopped the same
  way. Its whole run on the routed database fails on slack, slew, IR (the
  grid needs rework next to the partitions), and on equivalence and RTL
  matching, which are not yet diagnosed. That run was stopped before its
  DRC, clock, constraint, levels, goals and record checks had reported, so
  those are not judged at the top.
- Flat timing and cross-level skew on the final netlists (estimated from the
  routed top at about 150 ps at SS, over the 100 ps target), and the scan
  simulation on the routed netlists.
- The items of `signoff/pending`, each with its figure.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants` on both levels, the partition's flow through global
placement with its checks, the floorplan check, and `signoff run --early` on
the placed partition and the synthesized top.

| target | does |
|---|---|
| `make synth-link`, `floorplan-link`, `place-link` | partition flow, outputs in `build/ldu_link/out/` |
| `make abstract-link` | partition abstract for the top |
| `make synth-top`, `floorplan-top`, `place-top` | top flow, outputs in `build/duddon_ldu/out/` |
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
