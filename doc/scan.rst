Scan chains
===========

Every functional flip-flop of both levels is a scan flop, apart from the
TAP's. Synthesis maps the flops to DFFHQN cells, and the last step of the
floorplan (``flow/scan_insert.tcl``) swaps each one for the SDFH cell of the
same drive and threshold voltage, with SE on ``scan_en`` and SI tied low.
Right after global placement, ``flow/scan_stitch.tcl`` replaces the ties with
chains ordered by placement and adds the lockup latches. Clock gates are ICG
cells with SE on ``scan_en``, so every gated register shifts.

========== ====== ================================================
level      chains chain
========== ====== ================================================
ldu_link   4      ``scan_in[c]``, partition flops, ``scan_out[c]``
duddon_ldu 32     ``scan_in[4l+c]``, top flops above link l, link
                  l's chain c, ``scan_out[4l+c]``
========== ====== ================================================

The TAP (every instance under ``u_tap``) stays out of the chains, because it
must keep working while the chains shift. Its flops with an asynchronous clear
have no scan twin anyway. The others must not be swapped to scan flops either
(``SCAN_EXCLUDE`` of ``^u_tap\.`` in the top's floorplan step), or they load
their tied SI whenever ``scan_en`` is high. The stitcher leaves any scan flop
under ``u_tap`` as it is.

Chain order
-----------

At ``ldu_link`` the flops are cut in x order into four strips of equal count,
and the strips go to the chains in the x order of their ``scan_in`` pins. At
the top each partition's four chains take the flops above it, up to the
middle of the channels on either side, and that strip is cut again in four.
The flops are not spread evenly along the top (the west column alone holds
about 360), so a strip gives flops to its neighbour only as far as the
balance needs. We let the full chains (top segment plus partition chain)
differ by up to 1.5%, inside the specification's 2%, which keeps most top
flops above their own partition.

Inside a strip the chain runs a serpentine over columns about two flop
pitches wide, each holding the same number of flops, alternately north to
south and back. The column count is even when the chain starts and ends on
the same side (the partition's scan pins are all on its north edge) and odd
otherwise (the top's ``scan_in`` ports are on the north edge and the
partitions' pins below the band), so the last flop lies near the chain's end.

At ``ldu_link`` (``SCAN_GATE_ORDER = 1`` in its flow configuration) the
flops behind one clock gate stay together. The gates take turns in the
order in which they first show in the strip's serpentine, and each gate's
flops run a serpentine of their own from where the gate before ended. A hop
between flops of different gates crosses two branches of the clock tree and
needs a hold cell for their skew; in the placement order nearly half of
the partition's hops did, and 2,107 of its 3,091 hold cells sat on them
(*Hold cells on scan hops, and scan order by clock gate (trial T3)*). The
gate order leaves 46 such hops and doubles the mean hop, to 3.2 um. The top
keeps the plain serpentine. Every figure of Results is from databases
stitched in the plain order.

A chain that ends at a ``scan_out`` port (every partition chain) ends on a
flop that reset sets, on the ungated ``clk_core``: of the last segment's
reset flops, the one nearest the chain's end moves to the end. ``scan_out``
then shows that flop's reset state once the block is out of reset, where
it had shown the unknown state of a data flop until the first shift
(*scan_out known after reset (trial T4)*).

Clock domains and lockup latches
--------------------------------

The scan ports are timed against ``clk_core``, so every chain begins and ends
in that domain. The flops of another domain in a strip (``clk_ring`` in the
ring nodes and the ring reset pipeline) all go to one of its chains, and into
that chain as one block, at the place where they first come up in the
serpentine. Such a chain crosses domains twice.

A lockup latch sits at each change of domain and where a chain leaves its
level. At ``ldu_link`` the latch drives ``scan_out[c]``. At the top it drives
the partition's ``scan_in[c]``, and the top's ``scan_out[4l+c]`` is the
partition's own ``scan_out[c]``. The end latch is placed at the chain's end
pin, so that any long hop comes before it and gets the latch's whole open
phase. Note that ``scan_out`` of ``ldu_link`` therefore changes just after the
falling edge of ``clk_core``, and its output budget counts from there.

The latch is DLLx1_ASAP7_75t_R, open while its clock is low, on the clock net
of the flop before it. At the top, a latch that feeds a partition's
``scan_in`` is the exception: the clock tree puts it on ``clk_core`` at the
tap of that partition, beside the top's other registers there. On the clock
of a gated slice entry it had arrived 50 to 100 ps late, and its half cycle
into the partition, which functional modes time at 1 GHz, came up 81 ps short
(run R6). In shift, both clocks are pulsed at 100 MHz, with an
arbitrary skew between their trees. The launching flop changes just after its
rising edge, while the latch is closed, and the latch passes the new bit at
the falling edge. The next flop, in the other domain, can therefore be
clocked up to half a period after the launching flop without taking the new
bit early, and it still gets the bit half a period ahead of the next launch.
A latch open while its clock is high (DHL) would pass the bit at once and
give no margin.

A segment never ends on the first stage of a synchronizer (``stage1_q`` in
``ldu_sync2`` and ``ldu_reset_sync``). The lockup latch or port after it
would be a second load on that stage, which the crossing check of sign-off
refuses. The stitcher moves the nearest other flop of the segment to its
end instead.

SDFH has only a QN output, so each flop inverts. With the pattern s(n) at
``scan_in``, ``scan_out`` gives s(n - L), inverted when the chain holds an
odd number of flops and inverters. Buffers and inverters that the flow adds
later on the scan nets are counted when the chains are traced.

Running the stitcher
--------------------

In the flows the stitcher is the global placement hook, so that
``repair_design`` buffers the new nets and detailed placement legalizes the
latches:

================================ ==========================================
variable                         value
================================ ==========================================
``POST_GLOBAL_PLACE_TCL``        ``$(PROJECT_DIR)/flow/scan_stitch.tcl``
``SCAN_CHAINS``                  4 at ``ldu_link``, 32 at ``duddon_ldu``
``SCAN_PARTITION_LENGTHS``       top only, optional: the partition's chain
                                 lengths in chain order (``1363 1363 1363
                                 1363``); without it the top segments alone
                                 are balanced
``SCAN_EXCLUDE``                 optional regular expression of instance
                                 names kept out, in addition to ``u_tap``
``SCAN_BALANCE``                 optional, allowed difference of the full
                                 chains (default 0.015)
================================ ==========================================

On a placed database it also runs alone::

    SCAN_CHAINS=4 SCAN_STITCH_INPUT=placed.odb SCAN_STITCH_OUTPUT=stitched.odb \
      openroad -exit flow/scan_stitch.tcl

A database whose chains are stitched already is copied unchanged. The
targets of ``mk/scan.mk`` work that way on ``build/LEVEL/out/placed.odb`` and
write ``build/scan/LEVEL/``.

Checks
------

``make scan-stitch-check`` traces every chain of both levels from its
``scan_in`` port through buffers, inverters and the partition (top chains
continue through the partition's traced chain) and fails unless:

- the level has the expected number of chains, each ending at its own
  ``scan_out``;
- every scan flop outside ``u_tap`` is on exactly one chain, with SE on
  ``scan_en``;
- the longest chain is at most 2% longer than the shortest;
- every change of clock domain and every exit from the level passes a latch
  that is open while its clock is low and is clocked from the launching
  flop's domain;
- each chain begins and ends in ``clk_core``;
- no synchronizer first stage feeds a latch or a port.

``make scan-sim`` writes each level's netlist without physical-only cells
and simulates it in Icarus with the kit's cell models and our macro models
(``sim/models``). The kit ships RVT models only, so the script renames them
for the LVT and SLVT cells at run time, drops their specify blocks and ties
the delayed inputs of their timing checks to the inputs, which Icarus leaves
undriven. The top runs flat, with the partition's netlist for its eight
instances.

The testbench holds ``scan_en`` and ``test_mode`` high, the core and ring
resets high and ``trst_n`` low, and drives ``clk_core`` at 100 MHz. The other
clocks (``clk_ring``, and ``tck`` at the top) run at the same rate, 2 ns
late in one run and 2 ns early in a second, so that a missing latch in
either direction shows. Chain k gets 0011 repeated, shifted by k, for the
length of the longest chain, then a single one at position k + 8, so that a
short, long or swapped chain fails. Every ``scan_out`` bit from cycle L on
is compared with the pattern delayed by L and inverted as the trace gives,
and an unknown bit counts as wrong.

The last cycles of that load shift in a pseudo-random pattern (``--seed``,
default 1). The bench then takes one capture cycle as the capture mode has
it: the clocks stop, ``scan_en`` falls, every clock pulses once with the same
skew, and ``scan_en`` rises again for the unload. Half a nanosecond before
each flop's own edge the bench reads its D and its loaded state; a flop whose
clock pin rose expects D, and one behind a closed clock gate expects its
loaded bit. Every unloaded bit is compared with that value, inverted as the
trace gives, and a known bit that comes out wrong or unknown fails the run.
Bits whose expected value is unknown are counted and named, not passed.

Results
-------

Both levels were stitched in the global placement hook, the top in a run of
its flow with ``POST_GLOBAL_PLACE_TCL`` set on the command line. The
``ldu_link`` figures come from its database after clock tree synthesis, and
the top's from its database after detailed placement, simulated flat with
the partition's. An earlier top placement, stitched by the script alone after
detailed placement (the same lengths and 48 latches), passed the same
simulation.

======================== ======================= ==========================
figure                   ldu_link                duddon_ldu
======================== ======================= ==========================
scan flops on chains     5,452                   8,926 (8 more under
                                                 ``u_tap`` left out)
chains                   4 of 1,363 flops        32 of 1,630 to 1,653 flops
                                                 (267 to 290 top flops and
                                                 a partition chain)
length spread            0%                      1.41%
lockup latches           6 (4 at ``scan_out``,   46 (32 at the partitions'
                         2 at ``clk_ring``)      inputs, 14 at ``clk_ring``)
hops between neighbours  1.6 um mean, 1.2 um     2.0 um mean, 1.4 um median,
                         median, 144 um longest  85 um longest
scan-sim, skew +2 ns     every bit as expected   every bit as expected
scan-sim, skew -2 ns     every bit as expected   every bit as expected
capture, both skews      5,452 bits, none wrong  52,283 bits, none wrong,
                                                 256 unknown
======================== ======================= ==========================

A flat shift of the top takes about 35 minutes in Icarus (3,354 cycles,
both skews side by side), and one of ``ldu_link`` about 3 minutes. With the
capture cycle and its unload the top took 4,079 s of simulation on the
final netlists of R10 and R11, where the table's scan-sim and capture rows
come from
(*One make signoff from a clean checkout (runs R10, R11)*, Checks on the
final netlists of R10 and R11). The 256 unknown bits are
``g_link[6]``'s ``u_slot_rx.fab_rx_data``, which loads the frame banks' read
data, and the banks are not read in test mode. Only 507 of the partition's
flops and about 8,340 of the top's change state in the capture, since the
clock gates of the slices and skid entries stay closed for most of them.
A flipped expected bit (``--inject-mismatch``) and a chain traced in reverse
order both fail.

The simulation fails as it should on broken netlists of ``ldu_link``:

============================================ ============== ==============
netlist                                      skew +2 ns     skew -2 ns
============================================ ============== ==============
one SI of chain 2 tied low                   chain 2 wrong  not run
``clk_core`` to ``clk_ring`` latch bypassed  chain 0 wrong  passes
both crossing latches open while clock high  chain 0 wrong  chain 0 wrong
============================================ ============== ==============

The second row shows why the runs are skewed both ways. Without its latch,
the crossing into ``clk_ring`` only fails when ``clk_ring`` is late.

What is not covered here: pattern generation (ATPG) and fault coverage, the
other inputs during capture (held at their shift values), and timing of the
shift and capture paths, which sign-off checks in its shift and capture
modes.
