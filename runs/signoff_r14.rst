``make signoff`` on a clean checkout of 23db078 (runs R12 to R15)
==================================================================

Commit 23db078 is the candidate for Release 1.0: the flow of R10 and R11
with one change in the top's ECO (pins over 45 ps at SS on the way to a
leaf's slow clock pins join that leaf's buffer groups), aimed at the
clock-pin slew that R11 left on two top pins. The release needs one
``make signoff`` on a clean checkout of its commit and ``signoff run
--release`` at both levels.

Runs R12 and R13: the first attempt, lost
-----------------------------------------

R12 (the partition) and R13 (the top) were ``make signoff`` in a clean
clone of 23db078 whose ``build/`` still held R10's and R11's stages, so
every stage whose inputs' content had not changed was kept: the partition
whole and the top through GDS, which R10 and R11 had built from an empty
folder on e2f36d7. The figures below are as the run printed them; its build
folder and logs were lost when the machine was replaced before the top's
sign-off began, so none of it can be read again.

* Partition R12, whole run: SIGNOFF OPEN on the locked aspect goal alone,
  every figure equal to R10's. ``signoff run --release -j 3``: SIGNOFF
  FAIL, 28 passed, failed: goals (the aspect goal alone), 1,654 s.
* Top R13, first ECO round, 5,383 s: the same figures as R11's first round
  (setup -1.6 ps at SS and hold -6.3 ps at FF before it; 8 ``clk_ring``
  pin buffers, 6 ``clk_ring`` delay buffers in 3 levels, 553 hold
  buffers), with 8 buffers for slow clock pins, of which two groups took
  the new change's pins (``g_link[6].ring_reset_q[2]`` and
  ``scan_lockup_24_1``); its detailed route ended with 189 violations
  after the retry on DRT-1231, as in R11.
* Top R13, second ECO round, 2,870 s: setup +7.4 ps at SS and hold
  +5.4 ps at FF before it, 97 hold buffers, 194 nets routed again,
  0 violations. The final stage ended; the top's sign-off did not run.

Runs R14 and R15: ``make signoff`` from an empty build folder
-------------------------------------------------------------

R14 (the partition) and R15 (the top) are ``make signoff`` in a clean
clone of 23db078 with ``build/`` an empty folder, started at 13:14 UTC on
2026-12-25, 8 threads a stage.

Partition, run R14
~~~~~~~~~~~~~~~~~~

Stage times (8 threads; the partition's global-routing trial and route of
T3, 4 to 6 threads, ran beside it, see *Hold cells on scan hops, and scan
order by clock gate (trial T3)*)::

    synth 56 s, floorplan 51 s, global_place 98 s, place 46 s,
    placed_timing 43 s, cts 79 s, cts_timing 118 s, route 2276 s, gds 151 s,
    eco 1802 s, eco2 1782 s, final 419 s, views 102 s

The ECO rounds printed the same lines as R10's, to the picosecond::

    before   setup WNS   -14.2 TNS     -14.6  hold WNS   -7.8 TNS   -138.3  slew misses 112
    repaired setup WNS    51.0 TNS       0.0  hold WNS    8.0 TNS      0.0  slew misses 14 (new nets without parasitics)
    7 clock split buffers taken out, 1 clock gates moved to an earlier leaf, 2 clock buffers for slow clock pins,
    0 hold buffers by hand, 1114 nets routed again (incremental detailed route)
    before   setup WNS    45.8 TNS       0.0  hold WNS  -25.4 TNS    -40.2  slew misses 11
    repaired setup WNS    49.0 TNS       0.0  hold WNS    8.0 TNS      0.0  slew misses 0
    4 output port buffers, 87 nets routed again (incremental detailed route)

The final stage's figures (72,289 standard cells, 7.8% SLVT, 10,306 um2;
setup +50.5 ps at SS and hold +8.0 ps at FF in func) equal R10's.

Its sign-off (``signoff run signoff/ldu_link.toml -j 4 --record``, beside
the top's flow, 1,253 s) passed every check but the locked aspect goal,
and wrote ``runs/signoff.csv`` with the same 17 figures as R10 (the file
did not change)::

    OPEN  goals        3 of 4 items passed, 0 s
            error aspect_height_to_width: this run measured no figure height_um; it has all_levels_cells, ...
    SIGNOFF OPEN ldu_link (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that the goal would need are in the report as
``die_height_um`` = 196.56 and ``die_width_um`` = 80.352 (2.446).

The release run on the same database (``signoff run
signoff/ldu_link.toml --release -j 3 --out build/signoff/ldu_link.release``,
1,916 s, beside the top's flow) ran the same checks, judged the record
against the figures just written (19 of 19 pass) and made the goal an
error::

    ERROR goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL ldu_link (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Top, run R15
~~~~~~~~~~~~

The top's synthesis ran beside the partition's flow, and its stages then
ran on R14's views beside the partition's sign-off and release runs and
trials T3 and T4 (4 to 8 threads), which slowed them against R11's::

    synth 19 s, floorplan 125 s, place 764 s, placed_timing 96 s, cts 299 s,
    cts_timing 371 s, route 5042 s (0 violations, 499,036 um of wire)

Its GDS stage took 758 s. The first ECO round printed the lines of R11's and
R13's first rounds, to the picosecond, with the change of 23db078 taking two
pins into its buffer groups::

    before   setup WNS    -1.6 TNS      -1.7  hold WNS   22.1 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0
    eco: clk_ring level 0, top registers up to 58.1 ps before their partitions, 2 leaf nets to delay
    eco: clk_ring level 3, top registers up to 24.5 ps before their partitions, 0 leaf nets to delay
    eco: g_link[6].ring_reset_q[2]$_DFF_P_/CLK joins the slow pins of clknet_leaf_7_clk_ring_regs
    eco: scan_lockup_24_1/CLK joins the slow pins of clknet_leaf_7_clk_ring_regs
    eco: 8 clock buffers for slow clock pins (2 pins on the way to them joined)
    eco: 553 hold buffers inserted by hand

Its incremental detailed route stopped on DRT-1231 at
``g_link[6].u_rx_slice.out_data[41]``'s SI pin, as in R11, and the round went on
with the retry on that cell's nets (1,155 nets routed again, "incremental
after 1 retries"; its router violation count was not read). The round took
5,876 s. The run was stopped in the second round.

A second ``make signoff`` in the same clone, started at 19:10 UTC on the
same day, kept every stage whose inputs' content was unchanged (the
partition whole, the top through its first ECO round) and went on from
the top's second round, with the partition's sign-off run again beside
it (1,047 s, SIGNOFF OPEN on the aspect goal alone, every figure as
before). The second round printed R13's lines::

    before   setup WNS     7.4 TNS       0.0  hold WNS   25.6 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0
    eco: 97 hold buffers inserted by hand
    repaired setup WNS     7.4 TNS       0.0  hold WNS   26.1 TNS      0.0 (ps, SS)  slew misses 0  cap misses 0
    eco: 48901 cells held in place while new and resized cells were legalized
    eco: 194 nets routed again

Its detailed route ended with 0 violations; the round took 2,673 s and
the final stage 926 s. The final report::

    mode     setup WNS   setup TNS  failing  hold WNS   (ps, final, propagated clocks)
    SS func        8.4         0.0        0      26.1
    FF func      229.5         0.0        0       8.9
    standard cells 262960 (LVT 186970, RVT 72880, SLVT 3110 = 1.2%), area 59769 um2
    clk_core top     8764 pins  latency mean  831.3  min  804.1  max  862.7  spread  58.6  slew max 59.2   (SS)
    clk_ring top      205 pins  latency mean  424.3  min  376.8  max  500.5  spread 123.7  slew max 54.6   (SS)

R11's final report had 66.6 ps of clock slew at SS on ``clk_ring``; R15
has 54.6 ps.

The top's sign-off (``signoff run signoff/duddon_ldu.toml -j 8 --record``,
4,215 s, beside the project's checks) passed 26 checks. Its clocks check
passed 44 of 45 items: clock-pin slew is 53.7 ps at TT against 60, on
``g_link[0].u_tx_slice.in_ready$_SDFF_PP0_/CLK``, with 0 of 9,043 pins
over, and the 45th item is the pending row of R11's slew miss, which
nothing fails under any more::

    FAIL  clocks       44 of 45 items passed, 4197 s
            fail pending/*: nothing fails under the pending row duddon_ldu:clocks: remove the row
    OPEN  levels       0 of 1 items passed, 0 s
            fail ldu_link: build/signoff/ldu_link/report.json says OPEN [open: the partition's run R10 is OPEN on its aspect goal only, ...]
    OPEN  goals        3 of 4 items passed, 0 s
            error aspect_width_to_height: this run measured no figure width_um; ...
    SIGNOFF FAIL duddon_ldu (not signed off): 26 passed; failed: clocks; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +8.4 ps at SS (``fab_tx_data[1162]`` to
``g_link[4].u_tx_slice.out_data[138]``; R11 +4.8) and hold +8.9 ps at FF
in every mode; port skew of ``clk_core`` 28.9 / 26.2 / 26.0 ps at SS / TT /
FF; static IR VDD 1.37% and VSS 1.27%; 0 routing violations and DRC clean
(258 rules). The run wrote the top's rows of ``runs/signoff.csv``: setup
and hold slack and wire length changed against R11 (+0.008438 and
+0.008866 ns, 499,768 um).

The project's checks on R14's and R15's final netlists (``make -k checks
scan-stitch-check scan-sim mbist-sim check-floorplan``, beside the top's
sign-off) printed R10's and R11's figures: the floorplan checks and scan
stitching checks of both levels pass, SLVT is 7.6% of 290,430 cells, the
MBIST simulation passes with both forced faults setting exactly their
macro's fail bit, the partition's scan simulation passes at both skews
(capture 5,452 bits, 0 wrong), flat timing fails on setup -2.6 ps at SS on
``fab_tx_data[1162]`` (hold +2.8 ps at FF, skew across levels 60.0 and
86.7 ps at SS), and the four-state simulation fails on the netlists
(``scan_out`` unknown after reset; the RTL passes). The scan simulation
of the assembled block passes::

    scan-sim duddon_ldu: skew +2 ns, 32 chains of 1630 to 1653 flops, 3354 cycles, every bit as expected
    scan-sim duddon_ldu: capture, skew +2 ns, seed 1, 32 chains, 1656 cycles: 52283 bits compared, 0 wrong, 256 unknown (X, not compared); 7830 flops changed state, 29195 held by closed clock gates
    scan-sim duddon_ldu: skew -2 ns, 32 chains of 1630 to 1653 flops, 3354 cycles, every bit as expected
    scan-sim duddon_ldu: capture, skew -2 ns, seed 1, 32 chains, 1656 cycles: 52283 bits compared, 0 wrong, 256 unknown (X, not compared); 7832 flops changed state, 29195 held by closed clock gates
    scan-sim duddon_ldu: 5010 cycles a run, compile 98 s, simulation 4538 s (skew +2 and -2 ns side by side)

``make signoff`` exits 1: the checks exit 2 (flat timing and four-state
simulation) and the top's sign-off exits 1.

Left open
---------

* R14 and R15 are the run of Release 1.0; the verdicts of both levels,
  whole and under ``--release``, and what stays open are in *Release 1.0
  (commit 23db078, runs R14 and R15)*.
* The partition's verdict is OPEN (whole) and FAIL (``--release``) on the
  locked aspect goal alone, which divides figures that the command does
  not measure. The top's whole run fails only on the stale pending row of
  R11's clock-pin slew, and is open on levels and its aspect goal.
