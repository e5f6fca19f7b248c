Hold cells on scan hops, and scan order by clock gate (trial T3)
================================================================

Where the partition's hold cells are
------------------------------------

The partition's clock-tree step puts about 3,100 delay cells (HB4xp67) in
front of hold endpoints, and *Closure of both levels (runs R7, T1, R8)* read them as padding
of the partition's inputs against its own ``-min 0`` port budgets. The cells of
R14's database after the clock tree (commit 23db078, the same flow as R10)
were traced instead. A script (OpenROAD, odb only) walked back from each
cell through buffers and delay cells to the first other driver, and forward
to the first other load:

=============================================== =========
cells by path (3,091 HB4xp67)                   cells
=============================================== =========
flop QN to the next flop's SI (scan hops)       2,146
flop to functional logic or flop D              577
input port to flop D or logic                   320
``scan_in`` port to the first SI                4
logic to a macro pin                            44
=============================================== =========

Seven in ten of the cells sit on scan hops, and about one in ten on a path
from an input port. Every scan hop of the partition was then sorted by the
clock of its two flops:

=================================== ======= ===============
hop between flops                   hops    hops with cells
=================================== ======= ===============
on one leaf buffer                  1,936   0
under one clock gate, other leaves  1,075   39
under different clock gates or      2,437   2,107
branches (ungated against gated)
from ``scan_in``                    4       4
=================================== ======= ===============

A hop that changes clock gate pays the skew between two branches of the
tree, which the common-path credit does not cover below the branch point.
One such hop at FF in shift mode, with placement parasitics
(``report_checks -path_delay min -through hold13252/A``)::

    launch  u_tx_framer.g_entry[1].entry[185]/CLK   193.2  (through entry 1's clock gate)
    capture u_tx_framer.g_entry[3].entry[185]/CLK   226.3  (through entry 3's clock gate)
    QN 29.1, hold cell 44.5, uncertainty 8.0, reconvergence -9.1, library hold 5.2
    slack +36.5 with the cell, -8.0 without it

The stitcher orders each chain's flops by placement (a serpentine over the
chain's strip), and the transmit framer's six entries, each behind its own
clock gate, interleave in the placement, so nearly half of the hops change
gate.

The change
----------

``scan_gate_order`` in ``flow/scan_stitch.tcl`` (with ``SCAN_GATE_ORDER = 1``,
which the partition's flow configuration sets) keeps the serpentine order
but takes the flops of one clock gate (the first ICG behind the flop's clock
pin, or the clock port for ungated flops) together: the gates take turns in
the order in which they first show in the chain's serpentine, and each runs
its own serpentine from where the one before ended. Chain lengths, the
split among chains, the clock-domain segments and the lockup latches are
unchanged. The same stitcher serves the top, which keeps the plain
serpentine (see The top below).

Trial T3: the partition to global routing
-----------------------------------------

T3 ran the partition's flow from synthesis through the clock tree
(``make cts-link``, 6 threads) and the flow's global-routing step (with its
repair), on commit 23db078 with the change, in a folder of its own. It is
compared with R14 (8 threads), the same commit without the change.

=========================================== ============= =============
figure                                      R14           T3
=========================================== ============= =============
scan hops that change clock gate            2,437         46
scan hop length, mean / longest (um)        1.6 / 142.2   3.2 / 162.5
delay cells after the clock tree            3,091         1,171
hold buffers added at global routing        26            205
standard cells after the clock tree         28,896        26,973
cell area after the clock tree (um2)        4,580         4,379
clock tree at TT: spread / slew max (ps)    71.1 / 119.7  43.9 / 41.9
setup WNS at SS, func, tree (ps)            +87.5         +82.8
hold WNS at FF, func, tree (ps)             +2.1          +8.0
global route: overflow                      0             0
global route: wire length (um)              371,084       378,590
global route: vias                          257,310       252,283
=========================================== ============= =============

The delay cells after global routing fall from 3,117 to 1,376 (-56%). The
scan wires are longer, and the wire length rises by 2.0%, with no overflow.
The global-routing repair found a 46 ps hold miss at FF on link bank 1's
write data pins in T3, against none over the margin in R14, because the
clock-tree step, which sees placement parasitics only, put fewer cells
there; it added 205 buffers. The clock tree's spread and worst slew at TT
fell as well; the worst slew of R14's tree is on a lockup latch, which the
ECO buffers later, and the change moves the latches with the chains. Those
two effects were not traced further.

The scan shift and capture simulation (``make scan-sim-link`` on T3's
database after the clock tree) passed at both skews: 4 chains of 1,363
flops, every bit as expected, capture 5,452 bits with none wrong or
unknown. The project's chain check passed (6 lockup latches, as in R14).

T3 then went on with the flow's detailed routing (``make final-link``,
4 threads, 6,001 s beside R14 and R15), which ended with 0 violations:

=========================================== ============= =============
detailed route                              R14           T3
=========================================== ============= =============
violations                                  0             0
wire length (um)                            317,134       329,509
vias                                        337,338       343,501
=========================================== ============= =============

Its first ECO round, on T3's own extraction, printed (R14's lines in
*make signoff on a clean checkout of 23db078 (runs R12 to R15)*)::

    before   setup WNS   -28.1 TNS     -28.1  hold WNS   -8.3 TNS   -104.4 (ps, both corners)  slew misses 174
    3 clock gates moved to an earlier leaf, 5 clock split buffers taken out, 3 clock buffers for slow clock pins,
    0 hold buffers by hand
    repaired setup WNS     0.8 TNS       0.0  hold WNS    8.1 TNS      0.0 (ps, both corners)  slew misses 30
    [ERROR DRT-1231] Pin u_slot_rx.bank_write_data\[114\]$_DFF_P_/SE does not have access point
    eco: incremental detailed route stopped (DRT-1231); every signal wire removed, full detailed route

Setup before the round was -28.1 ps (R14: -14.2 ps), on a functional path
of the transmit framer (``read_index[1]`` to ``lane_tx_data[211]``, launch
clock 310.3 ps, capture 274.7 ps), and the repair left +0.8 ps where R14's
left +51.0 ps. The path has no scan pin on it; the tree under the framer's
clock gates came out differently, and the round moved three of their gates
to earlier leaves. Whether the order by clock gate costs setup margin
after the ECO rounds was not settled: the first round's incremental route
stopped on a pin without an access point, the partition's ECO has no retry
on the named cell (the top's has), and T3 was stopped during the full reroute,
so that R15's first ECO round had the machine; its second round, final
stage and sign-off were not run.

A top trial to the clock tree with the order switched on was started and
stopped after its synthesis, once the tracing below showed that at most
1,254 of the top's cells could go.

The committed form of the change (the order behind ``SCAN_GATE_ORDER``,
which the partition's configuration sets) was checked against T3's: a
partition global placement with it gave every SI pin the same driver as
T3's, and a top placement with it (the top leaves the switch off) gave
every SI pin the same driver as R15's.

The top
-------

The same tracing on R15's top after the clock tree (commit 23db078)
counts 13,730 cells named for hold or of a delay master (8,297 HB4xp67 and
5,433 BUFx2):

=============================================== =========
cells by path                                   cells
=============================================== =========
input port to a flop D                          5,194
a gate fed by an input port, to a flop D        4,609
other logic to a flop D                         99
scan hops                                       2,919
input port to a partition pin (lanes)           818
``scan_in`` port to the first SI                78
other                                           13
=============================================== =========

=================================== ======= ===============
top hop between flops               hops    hops with cells
=================================== ======= ===============
on one leaf buffer                  5,116   33
under one clock gate, other leaves  2,270   1,629
under different clock gates or      1,505   1,254
branches
=================================== ======= ===============

Three in four of the top's cells pad its input paths (the gate row counts
cells behind a gate that has an input port among its inputs), whose locked
``-min 0`` budgets count from a reference register on another branch of
the top's tree (paths of R6 read in *Closure of both levels (runs R7, T1, R8)*,
Causes read from the paths; not read again here); lane inputs that pass straight into a partition are padded
at the top (818 cells) and again inside the partition against its own
``-min 0`` budgets (264 cells a partition, of its 324 on input paths:
256 on ``lane_rx_data``, 8 on the lane controls, 43 on ``fab_tx_data``,
11 on the MBIST inputs, 4 on ``scan_in``, 1 on ``rst_core_n`` and 1 on
``fab_rx_ready``). On the top's deeper tree (about
800 ps at SS) a scan hop needs a cell even between two leaves of one clock
gate, which an order fixed at global placement, before the leaves exist,
cannot see; the gate order would reach at most the 1,254 cells of the
hops that cross gates. It was not tried at the top, and the top's
configuration leaves it off.

Status
------

The order is in the partition's flow from the commit that carries this
record. It changes the partition from global placement on, and so its
views and the top; no ``make signoff`` has run on it yet. The figures of
Release 1.0's candidate (R14, R15) are those of commit 23db078, without
it.
