Runs R29 and R30: the partition's third and fourth ECO rounds
==============================================================

R27's partition (*Runs R27 and R28: make signoff of 8330947*) was routed
through both ECO rounds and its slew passes, and missed on three transmit
data ports and on ``clk_core`` port skew. R29 and R30 continue it on the
same clone and build folder, with two new scripted stages between the
second round and the final report (``make final-link views-link``; every
earlier stage's inputs are unchanged, so its stamp holds and it is not run
again). Both run at 8 threads.

===== ======== =================== ==============================================
run   commit   start (UTC)         what it built
===== ======== =================== ==============================================
--    1665dfe  2026-12-28, before  third round in its first form (below) and the
               R29                 final report; not signed off
--    ad09757  before R29          third round; stopped by its legalization
                                   (DPL-0033, a moved register left on its leaf
                                   buffer), mended in 7e38dce
R29   7e38dce  about 04:28         third round (``eco3-link``), final report,
                                   views; the partition's part of ``make
                                   signoff``
--    b2c2dcd  from about 05:45    fourth round, stopped twice: a missing
      a1ee215                      instance name, then 37 route violations
                                   (below)
R30   4021e00  06:31:28            fourth round (``eco4-link``), final report,
                                   views; the partition's part of ``make
                                   signoff``
===== ======== =================== ==============================================

Third round (``flow/ldu_link/eco3.tcl``)
----------------------------------------

It reads the second round's database with its own extraction and mends two
things that the earlier rounds left:

* Two round-one clock buffers (``eco_clkbuf_*``, each for one register with
  a slow clock pin) put their registers 110 and 90 ps after the clk_core
  mean at SS (the extraction's 454.3 and 435.1 ps against 344.6 ps). The
  buffers come out, and each register moves beside the nearest leaf of its
  own tree that arrives within 30 ps of the mean and hangs on it:
  ``g_entry[3].entry[218]`` 23.2 um to ``clkbuf_leaf_3`` of its gate's
  tree, ``g_entry[0].entry[208]`` 26.2 um to ``clkbuf_leaf_4``; both were
  legalized about 1 um from the leaf buffer.
* Input ports whose paths miss setup (under 5 ps) lose the cells between
  the port and the flow's input buffer: ``fab_tx_data[235]`` (-9.5 ps) and
  ``[228]`` (+4.2 ps) each ran through two hold buffers and two repeaters
  spread over about 185 um (for ``[235]``: hold buffer at (71.2, 185.5),
  repeater (43.2, 164.7), hold buffer (43.5, 143.1), repeater (43.5,
  115.0), input buffer (71.1, 86.1)). Ports whose paths miss hold (under
  8 ps), after that, get one HB3xp67 in front of their input buffer,
  beside it: ``[134]``, ``[156]``, ``[199]``, ``[228]``, ``[234]``,
  ``[235]``, ``[247]``.

The first form of the round fed each round-one clock buffer from the net one
level up its tree instead. That routed the trunk net above the leaves of
``g_entry[0]`` again: its other leaves then arrived 12 to 24 ps later at FF
(extracted, against the second round's database), and the final report
missed hold at FF by up to 15.3 ps on four paths into them. Its setup was
+40.9 ps at SS. The form that moves the registers replaced it before any
sign-off run.

R29's stages and final report::

    eco3 2032 s (25 nets routed again, incremental, 0 violations), final 352 s, views 92 s

    mode     setup WNS   setup TNS  failing  hold WNS   (ps, final, propagated clocks)
    SS  func 40.8  0.0  0  25.1    shift 569.6  0.0  0   4.9
    FF  func 269.2 0.0  0   5.1    shift 669.9  0.0  0  -6.6

R29's sign-off (the partition's run of ``make signoff`` at 7e38dce, ``-j 4
--record``, beside the top's first stages, which were stopped when this
result came) passes slack and every other check but one::

    FAIL  clocks       29 of 32 items passed, 1204 s
    SIGNOFF FAIL ldu_link (not signed off): 27 passed; failed: clocks

``clk_core`` port skew is 52.4 ps at SS (limit 50) in the func, capture and
mbist modes, now on the early side: ``u_slot_rx.u_crc32.valid_q`` at 267.6
ps against the mean of 320.0 ps, 2 of 3,226 port registers over; TT and FF
pass (46.5 and 43.0 ps). R27's run had the same two registers over at SS
behind its two late ones. The late side is +47.4 ps
(``g_entry[6].entry[15]``).

Fourth round (``flow/ldu_link/eco4.tcl``)
-----------------------------------------

Its selection phase measures at SS as sign-off does (mean of the
clk_core registers' mid-point arrivals, macros aside, 320.0 ps over 5,326
registers; port registers those reached from an input port or starting a
path to an output port in the functional mode, 3,226, the count sign-off
gives; earliest -52.3 ps, ``valid_q``). Every leaf buffer that drives a
port register more than 42 ps before the mean gets a BUFx12f stage below it
for all its sinks, placed at the leaf buffer, unless a port register on it
would then end more than 42 ps late: nine leaves of ``clk_core_regs`` (22
to 26 and 30 to 33, 193 sinks, 81 early port registers, beside the lane
receivers). A data input on those leaves with under 23 ps of hold slack
gets an HB2xp67 in front of it, beside its register, unless its worst hold
path starts on a chosen leaf too.

The first run of the round put a delay cell on every such input, 139 of
them, all scan inputs whose launching register sits on the same leaves; its
incremental route ended with 37 violations (shorts and end-of-line spacing
on M2 and M3 beside the lane receivers) and was stopped. With those inputs
left alone (130) nine delay cells remain.

R30's stages and final report::

    eco4 1615 s (36 nets routed again, incremental, 0 violations), final 382 s, views 90 s

    mode     setup WNS   setup TNS  failing  hold WNS   (ps, final, propagated clocks)
    SS  func 48.8  0.0  0  25.6    shift 571.5  0.0  0   5.5
    FF  func 269.0 0.0  0   5.1    shift 670.4  0.0  0  -5.7
    standard cells 72445 (LVT 28547, RVT 38332, SLVT 5566 = 7.7%), area 10474 um2
    clk_core at TT: latency mean 269.8, min 228.9, max 318.2 ps, slew max 50.0 ps

The selection phase run again on R30's final database (by hand, not a
stage) reads the port registers from -40.5 ps (``u_credit.credit_error``)
to +47.1 ps (``g_entry[6].entry[15]``) at SS, mean 320.3 ps, and chooses
no leaf. The flow's shift-mode hold at FF (-5.7 ps) is the flow's reading
with the scan enable free; R27's flow read -23.0 ps there while sign-off's
shift mode read -5.5 ps on the ports that it had in common with func.

R30's sign-off
--------------

The partition's run of ``make signoff`` at 4021e00 (``signoff run
signoff/ldu_link.toml -j 4 --record --out build/signoff/ldu_link``, 07:07
to 07:30 UTC, beside the top's flow)::

    PASS  slack        72 of 72 items passed, 729 s
    PASS  clocks       32 of 32 items passed, 1198 s
    SIGNOFF PASS ldu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes, the bench, mutants (93.3% / 85.0%) and coverage among
them. Its figures (``runs/signoff.csv`` holds the partition's rows of this
run):

==================================== ==========================================
figure                               R30
==================================== ==========================================
setup slack                          +48.8 ps (SS, func, capture, mbist)
hold slack                           +5.1 ps (FF, every mode)
``clk_core`` port skew               47.1 / 44.5 / 42.8 ps at SS / TT / FF
                                     (limit 50), latest ``g_entry[6].entry[15]``
                                     at SS and TT
clock-pin slew at TT                 50.0 ps (limit 60)
mean ``clk_core`` arrival            320.3 / 250.9 / 212.1 ps (SS / TT / FF)
mean ``clk_ring`` arrival            73.9 / 56.4 / 46.7 ps
static IR                            0.503% (3.5 mV)
power                                62.3 mW
placed cells, cell area              27,896; 4,485.4 um2
die, aspect, utilization             15,967.5 um2, 2.473, 56.0%
wire                                 337,730 um
==================================== ==========================================

The late side of the port-register window is 2.9 ps inside its limit at SS
(``g_entry[6].entry[15]``, a framer entry that no round moves); the early
side is at 40.5 ps. Picture: ``runs/img/ldu_link_r30.png`` is R30's final
GDS drawn by ``scripts/layout_picture.py`` as ``make picture-link`` does
(turned, 1 um tiles), written from the clone's build to that name.

The top
-------

The top's flow of ``make signoff`` started beside each partition sign-off
run. Beside R29's it reached placement (floorplan, place 483 s) and was
stopped, since the partition was to change again. Beside R30's it ran on
R30's views (run R31). Its stages::

    floorplan 123 s, place 533 s, placed_timing 91 s, cts 198 s, cts_timing 303 s,
    route 3763 s (0 violations, 503,154 um of wire)

After the tree (``timing_cts.txt``) setup is -4.1 ps at SS on 18
endpoints (TNS -37.1 ps) and hold +11.5 ps at FF, for the ECO rounds that
follow to repair; the partitions' ``clk_core`` registers sit within 4.9 ps
of the top's mean at SS. The run was stopped after its routing stage, when
this record landed; its GDS stage, ECO rounds, final report and sign-off
have not run.
