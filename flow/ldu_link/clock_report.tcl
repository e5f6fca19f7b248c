# Clock latency, skew and clock-pin slew of a level after the tree, at one corner (LIB_CORNER, TT for the
# slew limit). Environment: DATABASE, FLOW_SDC, MACRO_LIBS, OUT_DIR; SPEF once routed.

source [file dirname [info script]]/../read_libs.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
  set stage [file rootname [file tail $::env(DATABASE)]]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set stage [file rootname [file tail $::env(DATABASE)]]
}

# Clock pins of registers and macros
set report [open $::env(OUT_DIR)/clock_$stage.txt w]
puts $report "clock tree of [file tail $::env(DATABASE)] at $lib_corner (ps)"
foreach clock {clk_core clk_ring} {
  set count 0
  set latency_sum 0.0
  set latency_min 1e9
  set latency_max -1e9
  set slew_max 0.0
  set slew_pin ""
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" } {
      continue
    }
    set latency_sum [expr { $latency_sum + $arrival }]
    set latency_min [expr { min($latency_min, $arrival) }]
    set latency_max [expr { max($latency_max, $arrival) }]
    incr count
    set slew [get_property $pin slew_max]
    if { $slew > $slew_max } {
      set slew_max $slew
      set slew_pin [get_full_name $pin]
    }
  }
  if { $count == 0 } {
    puts $report "$clock: no clock pins"
    continue
  }
  puts $report [format "%-8s %5d pins  latency mean %5.1f  min %5.1f  max %5.1f  spread %5.1f  slew max %4.1f at %s" \
    $clock $count [expr { $latency_sum / $count }] $latency_min $latency_max \
    [expr { $latency_max - $latency_min }] $slew_max $slew_pin]
}
close $report

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
