# duddon_ldu constraints shared by every mode (ps, fF)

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
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
# The partitions have slow and fast views, so the 5% on the whole design covers them too.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers
# Lanes: the abutting PHY's output buffer. Fabric, ring, TAP and test ports: the chip's route buffers.
# clk_core and clk_ring come from the PLL and the chip's clock route through a BUFx8.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports tck]

# Loads
# Lanes: the PHY's input buffer (0.5 fF) and up to 15 um of abutment wire, 4 fF.
# North and west: up to 110 um of chip wire (0.17 fF/um) before the next block's first buffer or flop,
# 20 fF. TDO and TDO_OE run to the chip's TAP pins: 170 um, 30 fF.
set_load 4 [get_ports {lane_tx_data* lane_tx_ctrl* lane_tx_valid*}]
set_load 20 [get_ports {fab_rx_data* fab_rx_valid* fab_rx_last* fab_tx_ready* fab_dclk_en fab_resync}]
set_load 20 [get_ports {ring_out_data* ring_out_valid scan_out*}]
set_load 30 [get_ports {tdo tdo_oe}]

# Port budgets
#
# Counted from the top's mean clock arrival. Lanes, fabric, ring and TAP are the specification's.
# Scan runs at 100 MHz from the chip's scan pins: pad 1.5 ns, chip route to our edge 1.5 ns and 1 ns of
# tester skew leave 4 ns, 40% of the shift period, outside on each side.
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set tap [at_mean_arrival tck]

# PHY lanes
set lane_in [get_ports {lane_rx_data* lane_rx_ctrl* lane_rx_valid*}]
set lane_out [get_ports {lane_tx_data* lane_tx_ctrl* lane_tx_valid*}]
set_input_delay {*}$core -max 350 $lane_in
set_input_delay {*}$core -min 0 $lane_in
set_output_delay {*}$core -max 350 $lane_out
set_output_delay {*}$core -min 0 $lane_out

# Fabric
set fabric_in [get_ports {fab_tx_data* fab_tx_valid* fab_rx_ready*}]
set fabric_out [get_ports {fab_rx_data* fab_rx_valid* fab_rx_last* fab_tx_ready* fab_dclk_en fab_resync}]
set_input_delay {*}$core -max 500 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set_output_delay {*}$core -max 500 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# Register ring
set_input_delay {*}$ring -max 2250 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 2250 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# TAP
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
# tdo and tdo_oe launch on the falling edge of TCK, and IEEE 1149.1 parts state TDO valid from that edge,
# so the 10 ns budget counts from the falling edge. The far device samples at the next rising edge.
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports {tdo tdo_oe}]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports {tdo tdo_oe}]

# Scan
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Outside shift mode scan_out is sampled by nobody: the tester strobes it only while shifting, and
# the chain ends on a lockup latch that passes its bit at the falling edge. So the path is cut in the
# other modes, and shift mode times it at the 100 MHz shift rate.
if {$sdc_mode ne "shift"} {
  set_false_path -to [get_ports scan_out*]
}
set_input_delay {*}$core -max [expr {0.40 * $shift_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Asynchronous resets
# rst_core_n enters only its two-flop synchronizer next to the west pins (and its test-mode bypass), so its
# wire is bounded to one core cycle and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
# The release is synchronized, so the arrival has no hold requirement
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n likewise enters only its synchronizer in the west column, bounded to one ring cycle
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_ring_n]
# Released through the synchronizer, so no hold requirement
set_false_path -hold -from [get_ports rst_ring_n]
# trst_n clears the TAP asynchronously as IEEE 1149.1 requires. It is released with TMS high, so the
# controller stays in Test-Logic-Reset whatever the recovery; bounded to the TAP budget of 10 ns.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
# No removal check on trst_n, for the same reason
set_false_path -hold -from [get_ports trst_n]

# Clock crossings
# clk_core and clk_ring are asynchronous. The top ring node's handshakes end in ldu_sync2 stages or carry
# held data that a synchronized handshake qualifies, so each path is bounded to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The ring-to-core direction of the same handshakes, bounded alike
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check between asynchronous clocks, because their phase is arbitrary
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Likewise from the ring to the core
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# tck is asynchronous to the core. MBIST start and clear requests enter an ldu_sync2 in the controller,
# bounded to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to [get_clocks clk_core]
# Status returns through an ldu_sync2 in the TAP, and the fail bits are held while the synchronized done
# qualifies them, bounded alike
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks tck]
# No hold check between TCK and the core, because their phase is arbitrary
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Likewise from the core to TCK
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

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
