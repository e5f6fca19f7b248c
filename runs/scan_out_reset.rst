``scan_out`` known after reset (trial T4)
=========================================

Cause
-----

The four-state simulation (``make fourstate-sim``) passes on the RTL and
failed on every pair of final netlists since R7 + R8: ``scan_out`` is
unknown after reset. Run again on R14's partition netlist
(``build/ldu_link/out/final.v``) with R15's top synthesis netlist::

    fourstate-sim: scan_out is unknown (xxxxxxxx) from 100.000 ns
    fourstate-sim: 2000 clk_core samples after reset, ... 2000 unknown, lane_tx_valid high in 1994
    fourstate-sim: FAIL: 1 control outputs unknown after reset (netlist)

The top's ``scan_out`` ports are the partitions' own, and each partition
chain ends, through its lockup latch, on whichever flop the placement order
puts last: a data flop without reset, whose state stays unknown until the
first shift. The latch is open while its clock is low, so it passes that
unknown state to the port.

The change
----------

``scan_reset_end`` in ``flow/scan_stitch.tcl``: a chain that ends at a
``scan_out`` port ends on a flop that reset sets (a synchronous or
asynchronous reset flop of the synthesized netlist), on the ungated
``clk_core`` so that it is clocked during reset, and not a synchronizer's
first stage. Of the last segment's candidates it takes the one nearest the
chain's end. The top's chains end at the partitions' scan inputs and are
unchanged.

Trial T4
--------

T4 ran the partition's global placement with the flow of commit 064749d
(the order by clock gate) and the change, 6 threads, and the project's
checks on its netlist::

    chain ends on frame_count[15]$_SDFF_PP0_, 1272 places from the end, 47.1 um from the chain's end
    chain ends on u_slot_rx.fab_rx_last$_SDFFE_PN0P_, 698 places from the end, 41.9 um from the chain's end
    chain ends on u_mbist_collar.read_q$_SDFF_PN0_, 377 places from the end, 10.1 um from the chain's end
    chain ends on g_lane[3].u_lane_rx.control_normal$_SDFF_PN0_, 699 places from the end, 160.9 um from the chain's end
    scan-check ldu_link: hops between neighbours 3.2 um mean, 2.1 um median, 159.4 um longest (Manhattan)
    scan-check ldu_link: pass

============================================= =========================
check on the global-placed partition netlist  result
============================================= =========================
``make scan-sim-link``                        pass: 4 chains of 1,363
                                              flops, every bit as
                                              expected at +2 and -2 ns;
                                              capture 5,452 bits, none
                                              wrong or unknown
four-state, with R15's top synthesis netlist  PASS, 0 of 2,000 samples
                                              unknown
four-state, T3's netlist (order by clock      FAIL, scan_out unknown in
gate, without the change) with the same top   2,000 of 2,000 samples
============================================= =========================

The four-state runs were ``scripts/fourstate_sim.py --netlist`` with the
netlists named above, outside ``make``, since the make target takes the
final netlists. The change is in the flow from the commit that carries
this record; no ``make signoff`` has run on it, so the listed four-state
miss stands until one does. Chain 3's new last hop is 160.9 um, about the
longest hop the partition had before (162.5 um in T3).
