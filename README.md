# Duddon-LDU

Duddon-LDU is the link deskew and cycle synchronizer of a logic-emulation chip.
Design nets that cross chips travel as virtual wires, time-slotted over eight
links, and one emulated design cycle moves as one 64-slot frame on every link
in each direction. The block deskews and checks each link's frames, holds them
in ping-pong frame banks, and once all eight links have a complete frame it
swaps the banks and enables the design clock of the fabric. It is built in
ASAP7 at 1.0 GHz in two levels: the link partition `ldu_link`, hardened once
and placed eight times, and the top `duddon_ldu`.

![ldu_link placed](doc/img/ldu_link_placed.png)

*ldu_link after placement (run P1, see below): frame banks in the north-east,
lane elastic buffers at the south.*

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
