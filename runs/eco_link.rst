Partition ECO
=============

Runs R3 and R4 take the routed partition of run R1 through the ECO stage
(``make eco-link``, ``flow/ldu_link/eco.tcl`` with ``flow/eco_route.tcl``),
the final report, GDS and the timing views. Both start from the same routed
database and its extraction, which read setup -14.2 ps and hold -7.8 ps
over both corners with 112 slew misses.

What changed in the stage
-------------------------

The first attempt (in run R1) stopped in its incremental detailed route on
DRT-1231, a pin without an access point on a flop that the ECO had not
touched. Legalization had moved about 1,900 neighbouring cells. The stage
now locks every cell that it did not add or resize while it legalizes, so
only new and resized cells move, and if the incremental route still stops
it removes every signal wire and routes again in full on the kept guides.
In both runs below the incremental route finished, with 0 violations, in
about 30 minutes.

The port skew miss of R1 came from the split buffers that the clock tree
step adds under long branches. Under the first TX skid entry's clock gate
such a buffer was one level too many, and its registers arrived 50 to 80 ps
after the others. The ECO now removes a split buffer whose registers
arrive more than 25 ps after the mean and hangs its loads back on its input
net. The buffers for the lockup latches' slow clock pins were kept.

Run R3 (commit a933ada)
-----------------------

The removal threshold was 40 ps, so six of the ten split buffers went, and
repair ran with the HB delay cells allowed throughout. ``repair_design``
then used HB1xp67 as a wire repeater, and the final report read::

    SS func   setup -158.0 ps (9 endpoints), hold -8.0 ps
    FF func   hold -12.9 ps
    _31355_/Y (OAI21x1) -> wire14745/Y (HB1xp67)   250.5 ps, slew 417 ps

The hold miss at SS was the first skid entry again, under a split buffer
that had stayed (its registers at 387 ps against a mean of 281 ps at SS).

Run R4 (commit of this record)
------------------------------

Delay cells are allowed only around ``repair_timing -hold``, and the
threshold is 25 ps (ten split buffers removed). 1,111 nets were routed
again, with 0 violations.

=========== ================ ================ ================
 run         SS setup WNS     SS hold WNS      FF hold WNS
=========== ================ ================ ================
 R1 routed   -14.2 ps         +9.6 ps          -2.2 ps
 R3          -158.0 ps        -8.0 ps          -12.9 ps
 R4          +47.6 ps         +3.6 ps          -17.3 ps
=========== ================ ================ ================

Figures from the stage's own timing of the final database
(``build/ldu_link/out/timing_final.txt``), func mode; the sign-off run of
R4 is in ``runs/table.rst``. The clock tree at TT now has a 74 ps spread
and a worst clock-pin slew of 46 ps.

R4's hold misses at FF are into the skid's scan inputs, from registers on
the free tree into the gated entries (195 ps launch against 245 ps
capture). The ECO's hold repair had read +8.0 ps, because the clock nets
that lost their split buffers kept their old extraction during the session.
A second ECO round on the first round's own extraction answers this.

Run R5 (second round)
---------------------

``make eco2-link`` extracts R4's ECO database in a session of its own
(``flow/eco_extract.tcl``), and ``flow/eco_repair.tcl`` repairs on that
extraction with no clock edits. Its starting figures equal the sign-off
run of R4 (setup +47.6 ps, hold -17.3 ps, 11 slew misses), which shows that
the extraction matches. It also buffers the four ``scan_out`` ports, which
a lockup latch drove straight (the sign-off check ``port_buffers`` of R4).
148 nets were routed again, with 0 violations.

=========== ================ ================ ================
 run         SS setup WNS     SS hold WNS      FF hold WNS
=========== ================ ================ ================
 R5          +47.4 ps         +7.1 ps          +2.4 ps (shift)
=========== ================ ================ ================

The port skew miss remains (54.4 ps against 50 in R4's sign-off run). The
first skid entry's clock gate hangs on a later leaf of the main tree than
the next entry's (218 ps against 194 ps at SS), and three buffer levels
follow it, so its registers arrive about 50 ps after the mean. This needs
a change at the clock tree step, such as feeding the gate from the root's
first level, and not another ECO round.
