# ldu_link constraints shared by every mode (ps, fF)

source /opt/signoff/sdc.tcl

# Mode settings
# Sign-off reads a mode file first (case analysis) and sets these three per mode. Read alone, the file
# gives the flow the functional periods with scan_en and test_mode free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {![info exists core_period]} {
  set core_period 1000
}
if {![info exists ring_period]} {
  set ring_period 5000
}
set shift_period 10000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get 10% both ways
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# Drivers
# Every input is driven by a top buffer (lane port buffers, repeaters, the neighbour's ring output).
# Clock pins see a BUFx8 leaf of the top's tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing views are written with LDU_TIMING_VIEW = 1 in the environment and no driver on either clock port,
# because the top's tree balances against the partition's own insertion delay and brings its own driver:
# write_timing_model counts a clock port's driving cell into every arc of the view, so a driver on clk_ring
# made the view's ring insertion about 25 ps later than the partition's, the top's ECO delayed its ring
# registers to match it, and flat timing then found them late against the partitions.
set timing_view [expr {[info exists ::env(LDU_TIMING_VIEW)] && $::env(LDU_TIMING_VIEW) eq "1"}]
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]
}

# Loads
# South: 15 um of M4 (0.19 fF/um) to a top port buffer (0.5 fF), rounded up to 4 fF.
# North: up to 130 um of top wire before the first top buffer or slice flop (0.17 fF/um on M5 to M7)
# plus its pins, 25 fF.
# East: 12 um channel to the next node's ring input (link 7: the top's return register), 6 fF.
set_load 4 [get_ports {lane_tx_data* lane_tx_ctrl* lane_tx_valid*}]
set_load 25 [get_ports {fab_rx_data* fab_rx_valid fab_rx_last fab_tx_ready fab_resync}]
set_load 25 [get_ports {sync_token sync_resync_request sync_running mbist_fail* scan_out*}]
set_load 6 [get_ports {ring_out_data* ring_out_valid}]

# Port budgets
#
# Counted from the partition's mean clock arrival, which the top balances to its own mean. Top figures
# at SS with the 5% derate: a top flop's clock-to-output into its first buffer 90 ps, flop setup 30 ps,
# BUFx4 55 ps at light load, and repeated wire on M5 to M7 (BUFx4 every 150 um) 0.85 ps/um.
#
#   lanes in        top budget 350 + PHY driver 55 + 15 um to the pin                  410
#   lanes out       top budget 350 + top port buffer 55 + 15 um                        410
#   fabric in       slice flop above the link 90 + 120 um (75 um band, 40 um across)   200
#   fabric data out 120 um 102 + slice entry mux 35 + setup 30                         170
#   fabric control  120 um 102 + slice valid/ready logic to its clock gate 150 + 30    290
#   sync, mbist in  middle-of-strip register 90 + 410 um (half the strip plus band)   450
#   sync, mbist out 410 um 350 + setup 30 at the cycle synchronizer or MBIST          380
#   resets in       per-link pipeline flop of the top, as fabric in                     200
#   ring            node to node, X in + X out >= 5000 + channel, so X = 2550          2550
#   scan in         top segment's lockup latch opens at the falling edge: 50% + 200     52%
#   scan out        top scan_out port 40% + 120 um + port buffer                         42%
#   scan_en         top port 40% + 700 um to link 7 and its fanout tree                  46%
#
# Cross-level skew (up to 100 ps) is not in these figures. Flat timing of the assembled top checks it.
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# PHY lanes
set lane_in [get_ports {lane_rx_data* lane_rx_ctrl* lane_rx_valid*}]
set lane_out [get_ports {lane_tx_data* lane_tx_ctrl* lane_tx_valid*}]
set_input_delay {*}$core -max 410 $lane_in
set_input_delay {*}$core -min 0 $lane_in
set_output_delay {*}$core -max 410 $lane_out
set_output_delay {*}$core -min 0 $lane_out

# Fabric slices
set fabric_in [get_ports {fab_tx_data* fab_tx_valid fab_rx_ready}]
set fabric_data_out [get_ports {fab_rx_data* fab_rx_last}]
set fabric_control_out [get_ports {fab_rx_valid fab_tx_ready}]
set_input_delay {*}$core -max 200 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set_output_delay {*}$core -max 170 $fabric_data_out
set_output_delay {*}$core -min 0 $fabric_data_out
set_output_delay {*}$core -max 290 $fabric_control_out
set_output_delay {*}$core -min 0 $fabric_control_out

# Cycle synchronizer and MBIST controller
set middle_in [get_ports {sync_swap sync_hold mbist_enable mbist_write mbist_read mbist_address* mbist_data mbist_clear}]
set middle_out [get_ports {sync_token sync_resync_request sync_running fab_resync mbist_fail*}]
set_input_delay {*}$core -max 450 $middle_in
set_input_delay {*}$core -min 0 $middle_in
set_output_delay {*}$core -max 380 $middle_out
set_output_delay {*}$core -min 0 $middle_out

# Resets from the top's pipelines
set_input_delay {*}$core -max 200 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring -max 200 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]

# Register ring
set_input_delay {*}$ring -max 2550 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 2550 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan
set_input_delay {*}$core -max [expr {0.52 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.42 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Outside shift mode scan_out is sampled by nobody: the tester strobes it only while shifting, and
# the chain ends on a lockup latch that passes its bit at the falling edge. So the path is cut in the
# other modes, and shift mode times it at the 100 MHz shift rate.
if {$sdc_mode ne "shift"} {
  set_false_path -to [get_ports scan_out*]
}
set_input_delay {*}$core -max [expr {0.46 * $shift_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Clock crossings
# clk_core and clk_ring are asynchronous. Every path between them ends in an ldu_sync2 or carries held
# data that a synchronized handshake qualifies, so each is bounded to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The ring-to-core direction of the same handshakes, bounded alike
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check between asynchronous clocks, because their phase is arbitrary
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Likewise from the ring to the core
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Flow only
# scan_en and test_mode change only in the dead cycles around capture, at the 100 MHz shift rate, so the
# flow gives their fanout trees ten core cycles. Sign-off holds both by case analysis instead.
# A bound from the ports, since a multicycle would lose to the clock-crossing bounds above on the
# paths into clk_ring registers.
if {$sdc_mode eq "flow"} {
  set_max_delay -ignore_clock_latency [expr {10 * $core_period}] -from [get_ports {scan_en test_mode}]
  # Hold stays at the launch edge of the ten-cycle window
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}
