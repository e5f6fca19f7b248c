Run table
=== ======== ========== ================ ======== ======== ========== ======== === ================= ====================
run commit   level      stage reached    WNS (ps) TNS (ps) hold (ps)  overflow DRC cell area (um2)   record
=== ======== ========== ================ ======== ======== ========== ======== === ================= ====================
S1  1aa0c87  ldu_link   synthesis        --       --       --         --       --  7,549 (macros in) synth_skid_depth.rst
P1  ef60ab0+ ldu_link   placement        +185.5   0        +12.0      --       --  4,327             placement.rst
P2  31a4fdd  duddon_ldu placement        +33.6    0        +13.7      --       --  5,568             placement.rst
B1  32248b7  ldu_link   bench, mutants   --       --       --         --       --  --                verification.rst
B2  32248b7  duddon_ldu bench, mutants   --       --       --         --       --  --                verification.rst
R1  d87ea59  ldu_link   routed, sign-off -14.2    -14.6    -2.2 (FF)  0        0   4,643             route_link.rst
R2  63e7a2d  duddon_ldu routed           -19.8    -1,260.5 -24.8 (FF) 0        0   6,919             route_top.rst
M1  d87ea59  both       MBIST simulation --       --       --         --       --  --                mbist_final.rst
R3  a933ada  ldu_link   ECO, final       -158.0   -309.7   -12.9 (FF) 0        --  --                eco_link.rst
R4  89bd869  ldu_link   ECO, sign-off    +47.6    0        -17.3 (FF) 0        0   4,695             eco_link.rst
R5  89bd869  ldu_link   ECO 2, sign-off  +47.4    0        +2.8       0        0   4,702             eco_link.rst
R2s cbf049b  duddon_ldu R2, sign-off     -7.5     -50.9    -9.3 (FF)  0        0   6,919             route_top.rst
X1  0c74cd5  both       scan shift, R1+R2 --      --       --         --       --  --                verification.rst
R6  33b33b2  duddon_ldu routed, sign-off -81.1    -287.4   -9.9 (FF)  0        0   6,853             route_top_r6.rst
R7  828b63a  ldu_link   ECO 1+2 sign-off +50.5    0        +8.0       0        0   4,700             closure.rst
T1  1959af9  duddon_ldu tree, R5 views   -1.4     -1.4     +8.7 (FF)  --       --  6,746             closure.rst
R8  6cfaa67  duddon_ldu ECO, sign-off    +8.0     0        -10.8 (FF) 0        0   6,817             closure.rst
T2  ce67645  duddon_ldu IR trial         --       --       --         --       --  --                closure_r9.rst
R9  487226c  duddon_ldu ECO 1, sign-off  +7.8     0        -6.9 (FF)  0        0   6,819             closure_r9.rst
R10 fc1dad5  ldu_link   make signoff     +50.5    0        +8.0       0        0   4,700             signoff_r10.rst
R11 fc1dad5  duddon_ldu make signoff     +4.8     0        +8.9 (FF)  0        0   6,825             signoff_r10.rst
R12 23db078  ldu_link   make signoff     +50.5    0        +8.0       0        0   4,700             signoff_r14.rst
R13 23db078  duddon_ldu final (lost)     --       --       --         --       --  --                signoff_r14.rst
R14 23db078  ldu_link   make signoff     +50.5    0        +8.0       0        0   4,700             release_1_0.rst
R15 23db078  duddon_ldu make signoff     +8.4     0        +8.9 (FF)  0        0   6,825             release_1_0.rst
T3  23db078+ ldu_link   ECO 1 (stopped) +82.8    0        +8.0 (FF)  0        --  4,379 (tree)      scan_order.rst
T4  064749d+ ldu_link   global place     --       --       --         --       --  --                scan_out_reset.rst
R16 f88067c  ldu_link   ECO 2, sign-off  +35.2    0        +5.5 (FF)  0        0   4,468             signoff_r16.rst
R17 d40e5c9  ldu_link   ECO 2, sign-off  +35.4    0        +5.8 (FF)  0        0   4,467             signoff_r17.rst
T5  13044d6  ldu_link   ECO 1 (trial)    --       --       --         0        --  --                clock_sinks.rst
T6  4d2c08d  ldu_link   ECO 1 (trial)    --       --       --         0        --  --                clock_sinks.rst
R18 6d93fd8  ldu_link   ECO 2, sign-off  +17.9    0        +7.2 (FF)  0        0   4,467             signoff_r18.rst
T7  9171427- ldu_link   ECO 1 (trial)    --       --       --         0        --  --                clock_sinks.rst
T8  6d93fd8+ ldu_link   clock tree       +86.3    0        +6.9 (FF)  --       --  4,388 (tree)      clock_sinks.rst
R19 9171427  ldu_link   ECO 1 (stopped)  --       --       --         0        --  --                clock_sinks.rst
T9  79ebe3f  ldu_link   ECO 1 (trial)    +6.8     0        +8.0       0        --  --                clock_sinks.rst
R20 79ebe3f  ldu_link   ECO 2, sign-off  +9.7     0        +7.4 (FF)  0        0   4,460             signoff_r20.rst
T10 cf1394e  ldu_link   slew pass        +10.6    0        +7.4       0        --  --                slew_pass.rst
T11 cf1394e  ldu_link   ECO 2 + passes   +10.6    0        +7.4       0        --  --                slew_pass.rst
R21 cf1394e  ldu_link   ECO 2 (stopped)  +24.8    0        +8.1       --       --  --                signoff_r21.rst
T12 407bd27- ldu_link   slew pass (stop) --       --       --         --       --  --                slew_pass.rst
T13 407bd27  ldu_link   slew pass        +27.7    0        +7.4       0        --  --                slew_pass.rst
R23 407bd27  ldu_link   make signoff     +27.7    0        +7.4 (FF)  0        0   4,449             signoff_r23.rst
R24 407bd27  duddon_ldu ECO 2 (crash)    +1.4     0        -14.9 (FF) 0        --  --                signoff_r23.rst
T14 efb699a- duddon_ldu ECO 2 (stopped)  +5.5     0        --         --       --  --                signoff_r23.rst
T15 efb699a  duddon_ldu ECO 1 + 2        +6.7     0        +28.1 (SS) 0        --  --                signoff_r23.rst
R25 efb699a  ldu_link   make signoff     +27.7    0        +7.4 (FF)  0        0   4,449             release_1_1.rst
R26 efb699a  duddon_ldu make signoff     +3.0     0        +7.7 (FF)  0        0   7,137             release_1_1.rst
T16 00d94b3  both       hand-off (T15)   --       --       --         --       --  --                signoff_r25.rst
T17 49816cc+ duddon_ldu IR estimate      --       --       --         --       --  --                ir_bumps.rst
R27 8330947  ldu_link   make signoff     -7.5     -12.8    -23.0 (FF) 0        0   4,483             signoff_r27.rst
R29 7e38dce  ldu_link   ECO 3, sign-off  +40.8    0        +5.1 (FF)  0        0   4,483             signoff_r29.rst
R30 4021e00  ldu_link   ECO 4, sign-off  +48.8    0        +5.1 (FF)  0        0   4,485             signoff_r29.rst
R31 c8f6388  duddon_ldu ECO 1+2 sign-off +5.7     0        +9.2 (FF)  0        0   7,302             signoff_r31.rst
R32 c8f6388  ldu_link   R30, sign-off    +48.8    0        +5.1 (FF)  0        0   4,485             signoff_r31.rst
R33 5c3a79d  duddon_ldu ECO 3, sign-off  +5.7     0        +8.8 (FF)  0        0   7,302             signoff_r33.rst
R34 5c3a79d  ldu_link   R30, release     +48.8    0        +5.1 (FF)  0        0   4,485             signoff_r33.rst
=== ======== ========== ================ ======== ======== ========== ======== === ================= ====================

P1's flow is that of ef60ab0 with the edits committed later with the back end.
R2's hold miss is in shift mode; its func hold at FF is +2.1 ps (the flow's
own figure). R2s is the whole sign-off run on R2's database, whose hold miss
is at FF in every mode. R3 to R5 start from R1's routed database; their
WNS and hold are sign-off's where the stage reads "sign-off", else the
flow's final report. R6's flow through GDS is that of 33b33b2 on the
partition views of R1; its ECO is that of 0c74cd5 on R5's views.

R9's flow through GDS is that of ce67645 on R7's views; its final database
is the first ECO round's (487226c), made by hand as the flow's final stages
before the second round was added, because that round was stopped.

R10 and R11 are one ``make signoff`` on a clean clone: its first attempt on
e2f36d7 built the partition and the top through GDS, and the second, on
fc1dad5, kept those stages (their inputs' content unchanged) and built the
top's ECO rounds, final database and every sign-off and check.

R12 and R13 were a ``make signoff`` on a clean clone of 23db078 that kept
R10's and R11's stages, lost with its machine before the top's sign-off
(figures as printed). R14 and R15 are ``make signoff`` on a clean clone of
23db078 from an empty build folder. T3 is 23db078 with the partition's
scan order by clock gate; its WNS and hold are the flow's after the clock
tree, its cell area the flow's after the clock tree. T4 is 064749d with
the partition's chains ending on a reset flop, to global placement and the
checks on its netlist. R14 and R15 are Release 1.0's run; their stages
are in signoff_r14.rst, and the verdicts of both levels, whole and under
``--release``, in release_1_0.rst. R16 is the partition's flow of
f88067c (both scan changes) through its ECO rounds and views, with its
sign-off run apart (``--out``, no record); it fails on clocks.

R17 is R16's partition flow with the ECO routing step of d40e5c9: the
nets whose wires touch one of their pins in a router worker that holds
none of the pin's access points are routed again before the incremental
route. Through GDS it gives R16's routed netlist again. The incremental
route's DRT-1231 came from the router, not from the ECO's edits (the
routed database stops the same way with no edit); with those nets routed
again, both ECO rounds route incrementally to 0 violations. The clock
misses stay (224.6 ps clock-pin slew at TT, 96.2 ps port skew at SS, in
one transmit-framer entry): they come from a leaf that the clock tree
stage built 47 um tall and from the first round's buffer at its far end,
not from the full reroute. R17 is not a sign-off candidate.

T5 is the first ECO round of 13044d6 on R17's routed database, which
moves registers far from their clock leaf onto a nearer sibling leaf: its
worst clock-pin slew at TT is 60.3 ps (R17: 224.6 ps), its latest
``clk_core`` arrival 301.0 ps (346.4 ps). Its second round, final stage
and sign-off were not run. T6 adds one buffer a group of
nearby slow pins and gives 147.7 ps on another pin of the same leaf; it
is reverted.

R18 is R17's stages through GDS with the ECO rounds of 6d93fd8 (the first
round moves far registers to a nearer sibling leaf, 13044d6): the
clock-pin slew closes at sign-off (59.7 ps at TT against 60), and the
partition fails on ``clk_core`` port skew (53.3 ps at SS, 16 registers of
one leaf behind a split buffer whose partner the round took out), one data
slew 0.1 ps over and its record. T7 is the first round of 9171427 without
its split-pair rule (``9171427-``) on R17's routed database; T8 is the
clock tree stage with a bounded sink cluster diameter (``6d93fd8+``, its
figures those of the diameter of 12 um, after the tree).

R19 is 9171427 through make, stopped in its second round: its first round
routed ``entry[207]``'s leaf with the same detour as T7. T9 is the first
round of 79ebe3f on R17's routed database, which gives the clock nets
that the round changes their global routes before the repair's nets; its
WNS and hold are the round's own after repair (both corners, new nets
estimated).

R20 is 79ebe3f through make on R17's stages through GDS, with its sign-off
run apart and its figures recorded in ``runs/signoff.csv``: the clocks
check passes every item (clock-pin slew 43.8 ps at TT, ``clk_core`` port
skew 32.0 ps at SS in func), and the partition fails on two data slews
(376.0 and 371.6 ps at SS) on nets that the second round's route laid
with a detour, besides the pending aspect goal; with those slews listed as
open, a second whole run on the same build reads SIGNOFF OPEN.

T10 and T11 are trials of the slew pass after the second ECO round
(``flow/eco_slew.tcl``): T10 one pass on R20's second-round database, T11
the second round and its passes on R20's first-round database, as
``mk/flow.mk`` runs them at cf1394e. Their WNS and hold are the judging
pass's, on its own extraction, at both corners. Both end with no pin over
304 ps; R20's two slew misses (376.0 and 371.6 ps) became 25.9 and
26.3 ps behind two repeaters.

R21 is ``make signoff`` of cf1394e on an empty ``build/``, meant as the
run of Release 1.1. Its slew pass stopped on a register whose name has
brackets, so no top stage ran; its WNS and hold are the second round's
own after repair, on estimates for the new nets. T12 is the pass of
407bd27's fix on R21's second-round database, stopped by hand in its
detailed route after its script was edited under it (OpenROAD reads its
script as it runs); it had got past the net that stopped R21. T13 is
407bd27's pass on the same input, to no pin over 304 ps.

R23 and R24 are ``make signoff`` of 407bd27 on an empty ``build/``, in two
parts on the same clone. R23 passed both the whole sign-off and the
release run (figures are sign-off's). R24's second ECO round crashed in
its repair step; its WNS and hold are that round's reading of the first
round's extraction (SS and FF). T14 is R24's second round with the
buffer-removal move taken out (the repair of efb699a without its new
hold targets, ``efb699a-``), stopped by hand in its detailed route once
its repair had passed the crash (setup +5.5 ps on estimates). T15 is
efb699a's two top ECO rounds on R24's routed database (7 threads); its
WNS and hold are the second round's own after repair (SS, new nets
estimated), its overflow column the router's violations after each
round.

R25 and R26 are ``make signoff`` of efb699a on an empty ``build/``, in two
parts on the same clone, the run of Release 1.1: both levels SIGNOFF
PASS (figures are sign-off's). The partition's stages and figures are
R23's; the top's ECO rounds are T15's line for line. T16 is ``make
handoff``'s script run on T15's second-round top with R25's partition,
the first run of its top path; it built all 42 views.

T17 is a drop analysis of the top's floorplan, built from 49816cc with the
new bump script, with the feed points of Release 1.1's bumps and of the new
array: 1.67% estimated on each rail with the new array (an estimate
calibrated on R26's sign-off figure, not sign-off).

R27 is ``make signoff`` of 8330947 (main's credit room rule), its
partition stages from a first part at 5458ebe: SIGNOFF FAIL on slack (the
figures are sign-off's, hold in the shift mode) and on ``clk_core`` port
skew (101.4 ps), all on transmit framer entries.

R29 and R30 continue R27's partition on the same clone and build with the
third and fourth ECO rounds (``make final-link views-link``, then the
partition's run of ``make signoff``). R29's sign-off fails only on
``clk_core`` port skew (52.4 ps at SS, early side); R30 gives SIGNOFF PASS.
R30's figures are sign-off's; R29's are its final report's, since R30's
run replaced its sign-off report in the build folder. R31 is the top's
flow of the same ``make signoff`` on R30's views, stopped after routing;
its WNS and hold are the flow's after the tree, its overflow column the
router's violations.

R31 is the top's flow of R30's ``make signoff``, begun at 4021e00 and
continued at c8f6388 (same stage keys) through both ECO rounds: SIGNOFF
PASS, figures sign-off's; after its tree it had read -4.1 ps at SS
(TNS -37.1) and +11.5 ps at FF. R32 is the partition's sign-off and
release run of the same ``make signoff`` on R30's layout: SIGNOFF PASS
with R30's figures. The project's flat timing fails on R30 + R31 (setup
-3.6 ps at SS, ``runs/signoff_r31.rst``).

R33 continues R31's top with the third ECO round (flat selection, four
scan lockup latches clocked one buffer earlier, 8 clock nets routed
again), its final report and its sign-off and release runs; the project's
checks pass on R30 + R33, flat timing with +9.1 ps across the levels. R34
is the partition's release run at 5c3a79d on R30's layout: SIGNOFF PASS
with R30's figures (``runs/signoff_r33.rst``). R30, R32, R33 and R34 make
Release 1.2.
