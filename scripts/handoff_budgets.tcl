# Port budgets of one level in one mode at one corner, resolved to the reference register's clock arrival
# Environment: PLATFORM_DIR, LIB_CORNER, MACRO_LIBS, DATABASE, SPEF, MODE_FILES, MODE_VARIABLES, BUDGETS

source [file dirname [info script]]/../flow/read_libs.tcl
read_db $::env(DATABASE)

# Parasitics, then constraints, as sign-off reads them
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach {name value} $::env(MODE_VARIABLES) {
  set ::$name $value
}

# Budget calls
# Each set_input_delay and set_output_delay is recorded with the SDC line that made it, then passed on.
set budget_calls {}
proc record_budget {command frame words} {
  if { [dict get $frame type] ne "source" } {
    error "$command is called from a [dict get $frame type], not straight from an SDC line: [dict get $frame cmd]"
  }
  sta::parse_key_args $command words keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  if { [llength $words] != 2 } {
    error "$command takes a delay and one object list: [dict get $frame cmd]"
  }
  set clock [expr { [info exists keys(-clock)] ? [sta::get_name [sta::get_clock_error "-clock" $keys(-clock)]] : "" }]
  set reference ""
  if { [info exists keys(-reference_pin)] } {
    set reference [sta::get_port_pin_error "reference_pin" $keys(-reference_pin)]
  }
  set sides {}
  if { ![info exists flags(-min)] || [info exists flags(-max)] } {
    lappend sides max
  }
  if { ![info exists flags(-max)] || [info exists flags(-min)] } {
    lappend sides min
  }
  lappend ::budget_calls [list $command [file normalize [dict get $frame file]] [dict get $frame line] $clock \
    [expr { [info exists flags(-clock_fall)] ? "fall" : "rise" }] $sides [lindex $words 0] $reference]
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [format {
    record_budget %1$s [info frame -1] $args
    uplevel 1 [list ::sdc_%1$s {*}$args]
  } $command]
}

# The mode's files from the project's root, with the flow's clock gates opened
# The kit's ICG arcs carry a when condition, so with SE held at 1 (shift) no clock passes them and the
# registers behind them would drop out of the mean. Sign-off passes the clock there, so we hold SE at 0
# on the cell after the mode's case analysis and before the budgets are counted.
set mode_files $::env(MODE_FILES)
foreach file [lrange $mode_files 0 end-1] {
  source $file
}
source [file dirname [info script]]/../flow/open_clock_gates.tcl
source [lindex $mode_files end]

foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(SPEF)
sta::worst_slack_cmd max

# Reference arrivals
# The clock path's arrival at the pin in ps from the clock edge: early (min) or late (max), rise or fall.
proc clock_arrival {pin clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock } {
      continue
    }
    set time [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
    if { $found eq "" } {
      set found $time
    } else {
      set found [tcl::mathfunc::$side $found $time]
    }
  }
  $paths finish
  if { $found eq "" } {
    error "no $edge edge of $clock reaches [sta::get_full_name $pin]"
  }
  return [sta::time_sta_ui $found]
}

set stream [open $::env(BUDGETS) w]
set references {}
foreach call $budget_calls {
  lassign $call command file line clock edge sides delay reference
  if { $reference eq "" } {
    puts $stream [join [list budget $command $file $line $clock $edge $sides $delay "" ""] \t]
    continue
  }
  set pin_name [sta::get_full_name $reference]
  if { ![dict exists $references $clock] } {
    set times {}
    foreach rise_fall {rise fall} {
      foreach side {min max} {
        lappend times [format %.3f [clock_arrival $reference $clock $rise_fall $side]]
      }
    }
    dict set references $clock [list $pin_name {*}$times]
    puts $stream [join [list reference $clock $pin_name {*}$times] \t]
  } elseif { [lindex [dict get $references $clock] 0] ne $pin_name } {
    error "$clock has two reference registers, [lindex [dict get $references $clock] 0] and $pin_name"
  }
  set fixed {}
  foreach side $sides {
    set arrival [clock_arrival $reference $clock $edge $side]
    set sign [expr { $command eq "set_input_delay" ? 1 : -1 }]
    lappend fixed [format %.3f [expr { $delay + $sign * $arrival }]]
  }
  puts $stream [join [list budget $command $file $line $clock $edge $sides $delay $pin_name $fixed] \t]
}
puts $stream "end"
close $stream
