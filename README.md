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

*duddon_ldu after routing and its three ECO rounds (run R33, Release 1.2),
with the ldu_link GDS of run R30 merged into the eight partitions outlined
in white. Macros are grey, the PLL keep-out in the south-west corner is red
and the two placement fences are yellow. Standard-cell rows are slate,
shaded from blue to cyan by the signal wiring on M2 to M7 in 2 um tiles.
The thin magenta lines are the top's M7 straps and its M8 and M9 mesh.
Written by `make picture-top` (`scripts/layout_picture.py`) from
`build/duddon_ldu/out/final.gds` of the release build.*

![ldu_link routed](doc/img/ldu_link.png)

*ldu_link after routing and its four ECO rounds (run R30, Release 1.2),
turned a quarter turn clockwise so that north is on the right. The four
elastic buffers stand by the lane pins on the left and the two frame banks
at the bottom right. Shading is as above, in 1 um tiles, and the magenta
lines are the partition's M5 and M6 straps. Written by `make picture-link`
from `build/ldu_link/out/final.gds`.*

## Targets and results

Figures come from Release 1.2's runs: the partition's layout of run R30,
signed off in R32 (whole run) and R34 (release run), and the top's layout
of run R33 (whole and release runs), with the project's checks on both
final databases, all on one build folder (*Release 1.2* says how it was
built; `runs/signoff_r33.rst`, `runs/signoff_r31.rst`,
`runs/signoff_r29.rst`, `runs/table.rst`). Release 1.1's figures (runs
R25 and R26, commit efb699a) are in `runs/release_1_1.rst`, Release
1.0's (R14 and R15, commit 23db078) in `runs/release_1_0.rst`.

| target (the specification's) | ldu_link (R30 layout; R32, R34) | duddon_ldu (R33) | run |
|---|---|---|---|
| throughput, slot words per 66 cycles each way, at least 64 | 64 / 64 | 64 / 64 (minimum over 8 links) | sign-off bench, R32, R33 |
| lane word to its frame bank, at most 8 cycles | 7 cycles (`FIGURE lane_to_bank_cycles`) | | sign-off bench, R32 |
| last token to the swap in all eight partitions, at most 4 cycles | | 3 cycles (`FIGURE token_to_swap_cycles`, from the ports less two stated latencies) | sign-off bench, R33 |
| supported one-way link delay | 11 cycles: reference model with the RTL's split of the loop, full rate from all 66 start phases up to 11, from 38 of 66 at 12 (*Duddon-LDU specification*, Link round trip) | same | model sweep `python3 model/ldu_system.py --delays 1:41`; bench `+test=workload +delay=12` gives 64.00 from its one start phase and 63.52 at 14 (earlier runs, `runs/verification.rst`; not run again on the RTL, whose loop is unchanged since) |
| no overrun with stalls inside the stated bound (bursts of 20 on top of 1 cycle a frame, each port at its own time, skew up to 24 words, far transmitters that fall behind) | | top bench runs `far_behind`, `budget`, `port_bursts` pass (fail on Release 1.1's RTL); elastic high-water mark at most 51 of 64 over seeds 1 to 36 | `runs/credit_room.rst` |
| mutants caught, all / control (bars 85% / 70%) | 93.3% / 85.0% (survivors 2, 6, 98, 101, 108) | 90.0% / 95.0% (survivors 7, 16, 31, 102) | sign-off, R34, R33 |
| coverage, lines / branches (bar 90%) | 99.66% / 99.62% | 99.78% / 99.53% | sign-off, R34, R33 |
| cells (planned 24,000 / 16,000 of own logic; about 208,000 assembled as placed) | 24,015 synthesized, 22,450 logic cells, 27,896 placed (sign-off, final database) | 24,500 synthesized, 23,293 logic cells, 54,749 placed in the top; 202,893 logic cells over both levels; assembled 277,917 on the final databases (34% over the estimate) | sign-off and `make slvt-share`, R30 + R33 |
| SLVT at most 32% of cells | 8.7% of 27,896 | 1.9% of the top's 54,749; 7.4% of the 277,917 assembled cells | `make slvt-share`, R30 + R33 |
| outline about 1:2.5 at 53% / about 11:4 | die 80.352 x 198.720 um (2.473:1), 15,968 um2, utilization 56.0% | die 741.744 x 270.000 um (2.747:1), 200,271 um2, utilization 68.3% | sign-off goals, R34, R33 |
| setup at SS and hold at FF after routing (sign-off, every mode) | setup +48.8 ps (`scan_in[3]` into `g_entry[1].entry[216]`), hold +5.1 ps (estimates on paths through the SRAM macros, see below) | setup +5.7 ps (`fab_tx_data[1857]` into link 7's transmit slice), hold +8.8 ps | R34, R33 |
| data slew at most 320 ps | worst 303.7 ps at SS, 0 pins over | worst 271.6 ps at SS, 234.5 at TT, 240.1 at FF, 0 pins over | R34, R33 |
| port skew at most 50 ps at SS, TT and FF (`clk_core`, function mode) | 47.1 / 44.5 / 42.8 ps | 36.5 / 26.6 / 20.8 ps | R34, R33 |
| clock-pin slew at most 60 ps at TT | 50.0 ps, 0 of 5,469 pins over | 44.0 ps, 0 of 9,043 pins over | R34, R33 |
| skew across levels at most 100 ps, flat timing | | between registers 95.3 ps (`clk_core`, `scan_lockup_27_0` into link 6) and 85.9 ps (`clk_ring`) at SS, 85.6 and 67.5 ps at FF; across the levels setup +9.1 ps at SS and hold +10.9 ps at FF, every mode passes | `make flat-timing`, R30 + R33 |
| static IR, 0.6% partition / 1.8% top, bumps at 50 um pitch | VDD 0.427%, VSS 0.503% | VDD 1.63%, VSS 1.65%, on one 50 um array with VDD and VSS alternating | R34, R33 |
| DRC, LVS and routing | clean, 0 router violations | clean, 0 router violations | R34, R33 |
| scan shift through every chain and one capture cycle, final netlists | 4 chains, every bit as expected at both skews; capture 5,463 bits, none wrong, none unknown | 32 chains through the partitions, every bit as expected at both skews; capture 52,371 bits compared, none wrong, 256 unknown and not compared (link 2's `fab_rx_data` registers, whose loaded path reads the frame bank macro before its model holds a value; see *Status*) | `make scan-sim`, R30 + R33 |
| MBIST March C- through the TAP, final netlists | all 48 macros pass; a forced read bit sets exactly its macro's fail bit (link 5 macro 4, link 2 macro 1) | same run, flat | `make mbist-sim`, R30 + R33 |
| no control output unknown after reset | RTL and netlists pass | RTL and netlists pass (2,000 samples after reset, 0 unknown) | `make fourstate-sim`, R30 + R33 |
| floorplan targets (outline, utilization, pins, chains) | pass | pass | `make check-floorplan`, R30, R33 |
| power, TT workload | 62.3 mW (estimate for the SRAM macros' share) | 525.1 mW (the eight partitions with their SRAM macros' share an estimate) | sign-off, R34, R33 |
| sign-off (`signoff run`, whole) | **SIGNOFF PASS**: 28 passed (R32) | **SIGNOFF PASS**: 29 passed | R32, R33 |
| sign-off (`signoff run --release`) | **SIGNOFF PASS**: 29 passed, record 20 of 20 (R34) | **SIGNOFF PASS**: 30 passed, record 20 of 20 | R34, R33 |

The SRAM macros (`fakeram7_64x256` for the frame banks, `fakeregfile_64x64`
for the elastic buffers) have typical Liberty views only. Sign-off and the
flow read them at SS and FF with a 10% derate on their cell delays (late
1.10, early 0.90, `constraints/ldu_link/flow.sdc`), so setup at SS and hold
at FF on paths into and out of the macros are estimates, and so is the
macros' share of the power. The partition's worst setup and hold slacks
are taken over all its paths, those that start or end at a macro among
them, so they rest on these views, and so does the power of both levels.
The partition's ports reach no macro without a register between, so the
top's own slacks do not rest on them.

## Release 1.2

Release 1.2 is commit **c06fa73** (tag `release-1.2`). It changes Release 1.1
as below, and each level was laid out once for it (the partition in run
R27, continued by ECO rounds in R29 and R30; the top in R31, continued in
R33):

- Credits (`rtl/ldu_credit.sv`, `ldu_slot_rx.sv`, `ldu_deskew.sv`,
  `ldu_link.sv`): a link returns the credit of a swap only while its
  earliest lane and its banks hold at most 96 words, so that a far chip
  that waits for credits can no longer start a frame that the elastic
  buffers must hold while its bank still streams. Release 1.1 overran its
  elastic buffers with fabric stalls inside the stated bound when the
  chip-wide swap waited for a slower link, a far transmitter that fell
  behind or another port's stall. Three new top bench runs (`far_behind`,
  `budget`, `port_bursts`) fail on Release 1.1's RTL and pass on this
  one's; the pipeline model proves the earliest lane within 55 of 64 words
  in its worst case; the rule leaves the reference model's round-trip
  sweep as it was without it (`runs/credit_room.rst`).
- Supply bumps (`flow/duddon_ldu/bumps.py`, the `[power]` table of
  `signoff/duddon_ldu.toml`): one 50 um array with VDD and VSS
  alternating, 38 + 37 bumps, where Release 1.1 had two interleaved 50 um
  arrays (75 + 70) with bumps of the two rails 35.4 um apart. Sign-off
  on the top (R33) reads a static IR of VDD 1.63% and VSS 1.65% on the
  new array, against the top's 1.8% share.
- Supported one-way link delay (documents and the reference model, no
  RTL change): 11 cycles, not 12. The reference model now has the RTL's
  split of the link loop (13 cycles from slot 63 at the lane port to the
  `swaps` count, 5 from a far control word to the start word), and its
  sweep gives full rate from all 66 start phases up to d = 11 and from 38
  of 66 at 12; with the former split (14 and 4) it had reached 12
  (*Duddon-LDU specification*, Link round trip).
- Partition flow: two more scripted ECO rounds after the second
  (`flow/ldu_link/eco3.tcl`, `eco4.tcl`, stages `eco3-link` and
  `eco4-link`). The third takes out round-one clock buffers that put
  their register far after the mean (the register moves beside an early
  leaf of its tree) and rebuilds input ports whose paths miss (the hold
  buffer chain in front of the input buffer comes out, or a delay cell
  goes beside it). The fourth puts a buffer stage below leaves that drive
  port registers more than 42 ps before the mean.
- Top flow: a third ECO round (`flow/duddon_ldu/eco3.tcl`,
  `eco3_select.tcl`, stage `eco3-top`). Flat timing of the second round's
  top with the partition's netlist and extraction (OpenSTA, as the
  project's flat check) finds the scan lockup latches into the
  partitions' scan inputs with less than 10 ps of setup slack, and each
  takes its clock from a net higher up its tree, as long as its skew
  across levels stays within 98 ps. The first round judges these latches
  on the partition's timing view, which carries no derate and read them
  26 to 31 ps better than flat timing (R31: -3.6 ps); R33's third round
  moved four latches by 15.9 to 17.7 ps and flat timing passes with
  +9.1 ps.

How it was built: the partition in runs R27 to R30 and the top in runs
R31 and R33, in parts on one clone and build folder, each stage redone
only when the content of its inputs or its command changed. Every stage
key of both levels on that build folder matches the release commit, whose
later commits change records and documents only. One `make signoff` from a
clean checkout with an empty `build/`, as for Release 1.1, was not run for
this release (the partition's four ECO rounds and the top's three make it
longer than a working session here). On that build the sign-off command
gives:

| level | `signoff run` (whole) | `signoff run --release` |
|---|---|---|
| `ldu_link` (R30's layout) | R32 (c8f6388, the same inputs to the hash): SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | R34 (5c3a79d): SIGNOFF PASS: 29 passed (lock 2 of 2, record 20 of 20); not applicable: frozen, antenna, rebuilt, levels, faults |
| `duddon_ldu` (R33) | 5c3a79d: SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record | 5c3a79d: SIGNOFF PASS: 30 passed (lock 2 of 2, levels 1 of 1, goals 5 of 5, record 20 of 20); not applicable: frozen, antenna, rebuilt, faults |

The project's own checks pass on both levels' final netlists and
databases (R30 + R33), run with `make signoff`'s command beside the top's
whole run: flat timing in all four modes, scan shift and capture, MBIST
through the TAP with both forced faults, four-state on the RTL and the
netlists, SLVT share, floorplan and scan stitching, and one definition of
each cell in both GDS files. `make handoff` built all 42 hand-off views of both levels with a manifest (1,677 s), and `make
picture` drew the pictures above from the release build
(`runs/signoff_r33.rst`).

## Release 1.1

Release 1.1 is commit **efb699a**. On a clean clone of it with an empty
`build/`, `make signoff` built both levels and ran every sign-off and
check (run R25 for the partition, R26 for the top), in two parts on the
same clone, build folder and commit: the first part from 21:47:44 UTC on
2026-12-26 to about 00:20 (the partition to its timing views, the top's
synthesis), the second from 00:22:33 UTC on 2026-12-27, which kept every
stage of the first and ended at 04:14 UTC. `signoff run --release` then
ran at both levels on the same build, with the locked limits beside the
clone so that each lock check compared them, and `make handoff` and `make
picture` ran on the final databases (`runs/release_1_1.rst`, stage times
in `runs/signoff_r25.rst`). The top's release run began 61 s before its
whole run ended, in that run's last check, and its record check compared
the figures that the whole run wrote.

| level | `make signoff` (whole) | `signoff run --release` |
|---|---|---|
| `ldu_link` (R25) | SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | SIGNOFF PASS: 29 passed (lock 2 of 2, record 20 of 20); not applicable: frozen, antenna, rebuilt, levels, faults |
| `duddon_ldu` (R26) | SIGNOFF PASS: 29 passed (levels 1 of 1, goals 5 of 5); not applicable: frozen, antenna, rebuilt, faults, record | SIGNOFF PASS: 30 passed (lock 2 of 2, levels 1 of 1, goals 5 of 5, record 20 of 20); not applicable: frozen, antenna, rebuilt, faults |

The project's own checks pass on both levels' final netlists and
databases in the same `make signoff`: flat timing in all four modes,
scan shift and capture, MBIST through the TAP with both forced faults,
four-state on the RTL and the netlists, SLVT share, floorplan and scan
stitching, and one definition of each cell in both GDS files. `make
handoff` built all 42 hand-off views of both levels with a manifest
(1,236 s). Release 1.1's figures are in `runs/release_1_1.rst`.

## Release 1.0

Release 1.0 is commit **23db078**. On a clean clone of it with an empty
`build/`, `make signoff` built both levels and ran every sign-off and
check (runs R14 and R15), and `signoff run --release` ran at both levels
on the same build (`runs/release_1_0.rst`), which gives that run's
figures; the table of targets above is Release 1.2's.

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

Release 1.2 (commit c06fa73, tag `release-1.2`) gives **SIGNOFF PASS** at both levels,
in the whole and the release runs, and every project check passes on its
final databases (runs R30, R32, R33, R34); `signoff/pending` holds no
row. It was built in parts on one build folder whose stage keys match
the release commit, not in one `make signoff` from a clean checkout (see
*Release 1.2*). Release 1.1 (commit efb699a, runs R25 and R26) was signed
off in one such run. What is closed and what is open, as of the commit
that carries this README:

Closed
- Specification (`doc/`), with the interface, register map, design review
  and integration notes, checked against the frozen RTL and the R5 to R8
  databases; the credit room rule, the bump array and the supported delay
  of 11 cycles since.
- Murphi models of the message protocol and the token-to-swap pipeline
  (`make model`), Python reference model and its two-chip analysis
  (`model/`).
- RTL: last change 5458ebe (the credit room rule), after Release 1.1's
  b416b12.
- The credit room rule: the top bench's `far_behind`, `budget` and
  `port_bursts` runs fail on Release 1.1's RTL and pass on Release 1.2's,
  with the elastic high-water mark at most 51 of 64 over seeds 1 to 36;
  the pipeline model proves 39, 52 and 55 words in its burst cases; the
  reference model's round-trip sweep (one link and eight) equals the
  specification's table (`runs/credit_room.rst`).
- Benches of both levels pass under the sign-off command, with 64 slot
  words per 66 cycles each way, 7 cycles from a lane word to its frame
  bank and 3 from the last token to the swap; mutants and coverage meet
  their bars (R33, R34).
- The partition (R30's layout): SIGNOFF PASS in its whole run (R32, 28
  passed) and its release run (R34, 29 passed); setup +48.8 ps at SS, hold
  +5.1 ps at FF, `clk_core` port skew 47.1 ps at SS (limit 50), clock-pin
  slew 50.0 ps, static IR 0.503%, 62.3 mW, 27,896 placed cells
  (`runs/signoff_r29.rst`, `runs/signoff_r33.rst`).
- The top (R33, through three ECO rounds): SIGNOFF PASS in its whole run
  (29 passed) and its release run (30 passed, record 20 of 20); setup +5.7 ps at SS, hold +8.8 ps at FF,
  static IR on the single 50 um bump array VDD 1.63% and VSS 1.65% (limit
  1.8%), port skew 36.5 ps, clock-pin slew 44.0 ps, 525.1 mW
  (`runs/signoff_r33.rst`; `runs/signoff.csv` holds R32's partition rows
  and R33's top rows).
- Flat timing on the final netlists (R30 + R33): every mode passes (setup
  +9.1 ps at SS and hold +10.9 ps at FF across the levels, skew across
  levels 95.3 ps at most). R31 missed by 3.6 ps on two scan lockup latches
  into the partitions; the top's third ECO round mends it.
- Four-state simulation passes on the RTL and on the final netlists.
- Scan shift through all 32 chains of the assembled block and one capture
  cycle with none wrong, and MBIST March C- over all 48 macros through the
  TAP with both forced faults, on the final netlists (R30 + R33).
- Hand-off: the top's GDS holds one definition of each cell
  (`scripts/merge_gds.py`; `make gds-check` passes); `flow/read_libs.tcl`
  reads one library of each kind at each corner; the hand-off SDC files
  state port budgets as fixed delays, one file per mode and corner, and
  the manifest gives each reference register and its arrival; `make
  handoff` builds all 42 views of both levels (Release 1.2: R30 + R33).

Open
- Release 1.2 has not been rebuilt in one `make signoff` from a clean
  checkout with an empty `build/`; its levels were built in parts on one
  build folder (*Release 1.2*).
- The top's scan capture leaves 256 capture bits unknown and not
  compared: they are the 256 `u_slot_rx.fab_rx_data` registers of link 2
  (53, 142 and 61 of them in chains 8, 9 and 10, the count by chain equal
  to those registers'). Their data input takes the frame bank macro's read
  data, and the macro model (`sim/models/fakeram7_64x256.sv`) holds no
  value before its first read; the random load puts link 2's receive path
  on that input. Release 1.1's capture (R26) had none unknown under
  another load. Not a wrong bit, but 256 flops whose capture path is not
  compared.
- Hold padding and cell count, recorded for the next job (area and
  power recovery): the assembled block holds 277,917 standard cells on
  the final databases (R30 + R33) against the specification's estimate
  of about 208,000 as placed; the top's final netlist holds 9,628 HB4xp67
  delay cells (9,250 after routing) and its first two ECO rounds placed
  2,953 hold cells by hand (2,393 and 560 in R31), the partition's 1,311
  (1,009 after routing). Causes are listed under known weaknesses.
- The partition views' missing derate is covered by fixed margins in the
  top's first two ECO rounds and by the third round's flat selection
  (known weaknesses), not by views that carry it.

## Known weaknesses

- The credit room rule costs throughput beyond the supported delay. With
  one lane 24 words late and link 1 at a one-way delay of 12 (skew
  included the latest lane is 36 cycles away, past the supported 11), the
  reference model (with the RTL's split of the loop) gives 49.4 to 49.5
  slot words per 66 cycles without any stall, where a count rising at
  every swap gave 62.0 in all 16 seeds. Within the supported delay the
  rule never holds a credit at full rate.
- A fabric stall of several frames can still overrun, in phases where an
  owed swap finds room while the frame before it still streams. The
  benches' 400-cycle stalls do not overrun in their phases, and their
  overrun check uses a far chip that starts frames without credits.
- The benches test the credits against the far-chip model, which starts
  each frame as soon as it holds a credit, not against a second copy of
  the design. The message model still raises the count at every swap.
- The partition's `clk_core` port-register window is 2.9 ps inside its
  50 ps limit on the late side at SS in R30 (`g_entry[6].entry[15]`,
  +47.1 ps), and no ECO round moves late registers other than those
  behind round-one clock buffers. A later layout of the partition can
  cross it. The early side is at 40.5 ps.
- The partition now needs four ECO rounds after routing; the third and
  fourth mend what the first two leave (round-one clock buffers that
  delay their register by a level, hold buffers legalized far from their
  path, leaves early by a buffer delay). Their rules were written from
  R27's database (`runs/signoff_r29.rst`): the third round's first form
  and the fourth round's first selection of hold pins made things worse
  there and were replaced before sign-off.
- The top's scan lockup latches into the partitions' chain 3 sit close
  to the skew limit across levels: after the third ECO round the worst is
  95.3 ps against 100 (`scan_lockup_27_0` into link 6, R33), and
  `scan_lockup_19_0` keeps +9.1 ps of setup, short of the round's 10 ps
  target, because one buffer up its tree would put it at 103 ps. The
  cause is inside the partition: its own hold padding puts three HB4xp67
  cells (about 360 ps at SS) between `scan_in[3]` and the first flop of
  chain 3, so the half cycle from the latch is nearly spent. A later
  partition layout that pads that pin less would give the top room.
- The third ECO round selects by flat timing, but its gains leave out
  the wire from the new clock net to the latch; on R33 flat timing
  afterwards read the four moved latches within 1.7 ps of its
  predictions.
- The flow's own shift-mode hold reading at FF is -5.7 ps on R30 while
  sign-off's is +5.1 ps; the flow times scan with the enable free and
  does not match sign-off's shift mode, so it is not used to judge shift.
- The rows of the reference model's delay sweep past the supported
  delay (38 of 66 start phases at full rate at d = 12, and below) have
  not been compared with two chips of the RTL; no bench joins two copies
  of the design.
- On a test layout of the top's M8 and M9 straps (1.8 um wide, 0.7 um
  apart) the flow's deck flags its wide-metal spacing rules M8.S.8 and
  M9.S.8 (1.0 um). Sign-off counts those rules as stock markers, which
  stock blocks also break, so they do not fail it; the top's own markers
  of them were not counted. A mesh that passes them (1.5 um straps 1.0 um
  apart) was estimated at 1.88% of static IR (trial T17).

- The partition's timing views are written by `write_timing_model` at
  nominal delays, without the SDC's 5% derate, so each input pin's hold
  and setup constraint is optimistic by the derate on the partition's own
  clock and path (13.4 to 17.7 ps of hold at FF on R23's partition). The
  top's ECO covers it with a fixed 18 ps more hold target and 20 ps less
  setup room at those pins, measured on R23's partition; a partition whose
  clock or input paths grow needs it measured again. The sign-off
  command's top run reads the same views. Release 1.1's partition (R25)
  is R23's to the figure, so the margin was measured on it; flat timing,
  which reads the partition's own netlist and parasitics with the derate,
  passes on R25 + R26.
- The top's clock tree is balanced at SS. At FF the partitions' `clk_core`
  registers sit 22.7 ps after the top's mean after the clock tree and up
  to 37.2 ps after it on the final database (R26; 24.1 ps at SS), so the
  lane inputs from the top's ports need that much more hold at the fast
  corner, which the top's ECO pads with hold cells (2,936 in R26's first
  round and 573 in its second, with the 18 ps derate margin above).
- Until efb699a, `make signoff` went on to the top's part when the
  partition's part failed, and the top's `make final-top` then ran the
  failed partition stage once more (27 minutes in run R21); it also
  judged a top whose flow had failed (R24). It now stops after a failed
  flow of either level.

- The assembled block is 34% over the specification's cell estimate
  (277,917 standard cells on the final databases of R30 + R33 against
  about 208,000 as placed). Much of the growth after placement is hold
  padding: in the top the flow's own repair leaves 9,250 HB4xp67 delay
  cells at routing and the first two ECO rounds add 2,953 hold cells by
  hand (R31); the partition holds 1,311 HB4xp67 cells. In Release 1.1's
  top (R26), of the 3,316 pins the two rounds listed, 2,538 were the
  partitions' lane inputs and 750 the top's transmit-slice registers
  behind the fabric ports (`eco_hold_misses.txt`,
  `eco2_hold_misses.txt`); R31's lists were not broken down so.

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
  renamed), and `make gds-check` fails on the old merge. On Release 1.1's
  final top (R26) the merge kept 133 shared cells from the top and took
  31 library cells and 8 others from the partition, and `make gds-check`
  passed in its `make signoff`.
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
  with 189 router violations after 64 iterations). In Release 1.1's top
  (R26) the search routed 7,130 and 7,131 nets again beside the rounds'
  5,715 and 1,150, and both rounds ended with 0 violations and no stop;
  the nets it moves after the repair are judged by the next round's
  reading and by sign-off, not by the round that moves them.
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
  sign-off procedures). The top's files were built from Release 1.1's
  final top (R26) and, before it, from trial T16 on T15's top. Read back
  on R26 in the function mode, they give the sign-off's worst slacks at
  SS and FF within 0.006 ps on the same endpoints (`runs/release_1_1.rst`);
  the other modes, TT and each port's budget were not compared.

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
| `make eco-link`, `eco2-link`, `eco3-link`, `eco4-link`, `final-link`, `views-link` | the four ECO rounds, final database and GDS, timing views one corner a session |
| `make synth-top`, `floorplan-top`, `place-top` | top flow, outputs in `build/duddon_ldu/out/` |
| `make cts-top`, `route-top`, `gds-top`, `eco-top`, `eco2-top`, `eco3-top`, `final-top` | top clock tree to final database, on the partition's views, with three ECO rounds (the third clocks the scan lockup latches into the partitions earlier where flat timing finds them short) |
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
