# Clock latency and skew of the top at one corner (LIB_CORNER), the partitions' registers taken as their
# clock pin's arrival plus the insertion delay of the view read (MACRO_LIBS)
# Environment: DATABASE, FLOW_SDC, MACRO_LIBS, OUT_DIR; SPEF once routed

source [file dirname [info script]]/../read_libs.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set stage [file rootname [file tail $::env(DATABASE)]]

# Middle of the view's earliest and latest register, rise and fall averaged, as cts_post.tcl balances to
proc view_insertion { path pin } {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set sum 0.0
  foreach arc {min_clock_tree_path max_clock_tree_path} {
    set at [string first $arc $text $start]
    regexp -start $at {cell_rise[^"]*"([0-9.]+)"[^"]*cell_fall[^"]*"([0-9.]+)"} $text -> rise fall
    set sum [expr { $sum + $rise + $fall }]
  }
  return [expr { $sum / 4.0 }]
}

set report [open $::env(OUT_DIR)/clock_${stage}_$lib_corner.txt w]
puts $report "clock tree of [file tail $::env(DATABASE)] at $lib_corner (ps, rising edge)"
foreach clock {clk_core clk_ring} {
  set arrivals {}
  set slew_max 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    if { [[[sta::sta_to_db_pin $pin] getInst] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" } {
      continue
    }
    lappend arrivals $arrival
    set slew_max [expr { max($slew_max, [get_property $pin slew_max]) }]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  puts $report [format "%-8s top    %5d pins  latency mean %6.1f  min %6.1f  max %6.1f  spread %5.1f  slew max %4.1f" \
    $clock [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] \
    [expr { [lindex $arrivals end] - [lindex $arrivals 0] }] $slew_max]

  # Partitions: pin arrival plus the view's insertion delay, against the top's mean
  set insertion [view_insertion $::env(MACRO_LIBS) $clock]
  set worst 0.0
  set pin_slew 0.0
  set line ""
  for { set link 0 } { $link < 8 } { incr link } {
    set pin [get_pins "g_link\\\[$link\\\].u_link/$clock"]
    set inside [expr { [get_property $pin arrival_max_rise] + $insertion }]
    set pin_slew [expr { max($pin_slew, [get_property $pin slew_max]) }]
    append line [format " %6.1f" $inside]
    set worst [expr { max($worst, abs($inside - $mean)) }]
  }
  puts $report [format "%-8s links  insertion %5.1f, registers at%s; largest offset from the top's mean %5.1f; pin slew max %5.1f" \
    $clock $insertion $line $worst $pin_slew]
}
close $report
