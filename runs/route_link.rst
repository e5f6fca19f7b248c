Routed partition and its first sign-off run
===========================================

Run R1: ``ldu_link`` from synthesis to GDS with the flow committed in
commit d87ea59, then ``signoff run
signoff/ldu_link.toml`` on the routed database (the ECO stage did not
finish, so ``final.*`` are the routed database's files).

The first routed run used the stock 5.4 um M5 strap pitch, and the flow's
own IR estimate read 1.74% at SS against the partition's 0.8% share, with
the hot spots at clock buffers beside the macros. The grid was rebuilt with
M5 straps every 2.7 um and 1.08 um straps over the macros, and the flow ran
again from the floorplan. Sign-off then read 0.48% (3.35 mV).

=================== ======================================================
stage               figures
=================== ======================================================
placement (SS)      setup +140.4 ps (shift +626.2), 25,010 cells, SLVT 9.9%
clock tree (TT)     mean latency 236 ps, spread 71 ps, 3,091 hold buffers
after tree (SS/FF)  setup +85.3 ps at SS, hold -0.2 ps at FF before routing
global route        0 overflow, 35.9% usage
detailed route      0 violations, 317,134 um of wire, 337,338 vias
sign-off            cell area 4,643.5 um2, 57.7% utilization, 29,607 cells
=================== ======================================================

The sign-off verdict was FAIL. Its lines::

    setup/func/SS  -0.014222 ns, u_tx_framer.read_index[1]$_SDFFE_PP0P_/QN to
                   u_tx_framer.lane_tx_data[221]$_DFF_P_/D; 2 of 11762 endpoints miss
    hold/func/FF   -0.002194 ns
    slew/func/SS   112 pins over; worst place10728/A 0.3786 ns (at most 0.32)
    port_skew/func/SS/clk_core  0.053202 ns (at most 0.05); 35 of 3216 port registers over
    slew/func/TT   168.78 ps (at most 60), scan_lockup_3_0/CLK; 2 of 5458 pins over
    record         runs/signoff.csv has no row for ldu_link

Everything else passed: bench (64/64), coverage, mutants, gate-level
simulation, equivalence with the RTL, structure, crossings, placement,
macros, grid, routing, power (62.1 mW, 44.0 mW of it macros), IR 0.48%,
DRC (0 violations beyond the stock markers) and LVS.

The setup miss is the TX skid's head mux, whose read index fans out to 256
bits; the ECO's repair took it to +10.1 ps and hold to +8.0 ps before
rerouting, and buffered the lockup latch's clock. Its incremental detailed
route stopped twice with DRT-1231 (no access point on
``u_tx_framer.g_entry[0].entry[126]/D``), and a retry that removes that net's
wires was still routing when the pass ended. The next step is to take the
wires of the neighbouring nets off too, or all wires keeping the guides,
then write the views and run the sign-off again. Port skew needs the gated
TX skid branches split like the free ones.
