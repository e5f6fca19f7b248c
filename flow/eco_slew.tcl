# Slew pass after an ECO round's route, on that round's own extraction. Each net with a pin over the select
# threshold gets a stronger driver, or a repeater where no driver meets the target, and only the changed
# nets are routed again. Exits with status 3, writing nothing, when no pin is over the threshold.
# Environment: DATABASE, SPEF, FLOW_SDC, MACRO_LIBS, PLATFORM_DIR, ECO_OUTPUT, ECO_REPORT (appended),
# ROUTING_LAYERS, CLOCK_LAYERS, SLEW_REPAIR (0 judges only)

# Libraries at both corners
define_corners slow fast
set ::liberty_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] read_libs.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Margins
# The kit's Liberty limits every pin to 320 ps, and the flow's extraction gave sign-off's slews to the
# tenth of a picosecond in run R20. A pin is taken above 304 ps (5% under the limit), so that small
# changes from the pass's own route stay covered. Its net is repaired to 240 ps (25% under), so that the
# net can come back from its new route as long again as the detours that R20 measured (36 fF of wire on a
# 40 um span) without reaching the limit.
set slew_limit 320.0
set select_slew [expr { 0.95 * $slew_limit }]
set target_slew [expr { 0.75 * $slew_limit }]
set repeater_cell BUFx4f_ASAP7_75t_L

# Pins over the select threshold at either corner
# Ports carry no limit at sign-off (the SDC sets no max_transition), so the design-wide limit used here to
# select pins is not applied to them.
proc slew_pins_over { threshold } {
  set_max_transition $threshold [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set_max_transition 1e6 [current_design]
  set pins {}
  set section ""
  foreach line [split $text \n] {
    if { [regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] } {
      continue
    }
    if { [regexp {^max slew} $line] } {
      set section slew
    } elseif { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack] } {
      if { [string first / $pin] < 0 } {
        continue
      }
      if { ![dict exists $pins $pin] || [dict get $pins $pin] < $slew } {
        dict set pins $pin $slew
      }
    } elseif { [regexp {^(Scene|Corner):?\s+\S+} $line] } {
      continue
    } else {
      error "eco_slew: unread line in the slew report: $line"
    }
  }
  return $pins
}

proc pin_slew { pin } {
  return [get_property $pin slew_max]
}

# Worst slew over a net's pins and the driver's inputs, for judging a driver
proc net_worst_slew { net driver_inst } {
  set worst 0.0
  set inputs [expr { $driver_inst eq "" ? {} : [get_pins -of_objects $driver_inst -filter "direction == input"] }]
  foreach pin [concat [get_pins -of_objects $net] $inputs] {
    set slew [pin_slew $pin]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Same function in each drive and Vt the flow may use, smallest area first
proc driver_candidates { master_name } {
  if { ![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base size vt] } {
    return {}
  }
  set areas {}
  foreach lib_cell [get_lib_cells -quiet "*/${base}x*_ASAP7_75t_*"] {
    set name [get_name $lib_cell]
    if { [regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name] && ![regexp {x1p|xp} $name] } {
      dict set areas $name [get_property $lib_cell area]
    }
  }
  return [lsort -command [list compare_area $areas] [dict keys $areas]]
}
proc compare_area { areas a b } {
  set difference [expr { [dict get $areas $a] - [dict get $areas $b] }]
  return [expr { $difference < 0 ? -1 : ($difference > 0 ? 1 : [string compare $a $b]) }]
}

# Centre of a pin or port in database units
proc pin_center { pin } {
  if { [sta::object_type $pin] eq "Port" } {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# The report prints names as they are, and get_pins reads brackets as a pattern
proc find_pin { name } {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pins] != 1 } {
    error "eco_slew: [llength $pins] pins named $name"
  }
  return $pins
}

set over [slew_pins_over $select_slew]
set timing [format "setup WNS %.1f ps, hold WNS %.1f ps, %d pins over the %.0f ps limit" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
  [sta::max_slew_violation_count] $slew_limit]
set lines {}
if { [dict size $over] == 0 } {
  set line [format "slew pass on %s (%s): no pin over %.0f ps at either corner" [file tail $::env(DATABASE)] $timing $select_slew]
  puts $line
  set report [open $::env(ECO_REPORT) a]
  puts $report $line
  close $report
  exit 3
}
dict for {pin slew} $over {
  lappend lines [format "  %-48s %6.1f ps" $pin $slew]
}
set repair [expr { ![info exists ::env(SLEW_REPAIR)] || $::env(SLEW_REPAIR) != 0 }]
if { !$repair } {
  set line [format "slew pass on %s (%s): %d pins over %.0f ps, judged only" [file tail $::env(DATABASE)] $timing \
    [dict size $over] $select_slew]
  puts $line
  set report [open $::env(ECO_REPORT) a]
  puts $report [join [concat [list $line] $lines] \n]
  close $report
  exit 0
}

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
set before [eco_snapshot $block]

remove_fillers
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
set_routing_layers -clock $::env(CLOCK_LAYERS) -signal $::env(ROUTING_LAYERS)
global_route -start_incremental

# Nets to repair, with their pins over the threshold
set nets {}
set net_objects {}
set unfound {}
dict for {name slew} $over {
  if { [catch { find_pin $name } pin] } {
    lappend unfound "  pin $name: not repaired ($pin)"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend nets [get_full_name $net] $pin
  dict set net_objects [get_full_name $net] $net
}

set db [ord::get_db]
set resized 0
set repeaters 0
set failed [llength $unfound]
set lines [concat $lines $unfound]
# A net that cannot be repaired stays as it is and is listed, so that the judging pass finds it again
dict for {net_name pins} $nets {
  set inst ""
  set original ""
  set code [catch {
    set net [dict get $net_objects $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if { [llength $driver] + [llength $driver_port] != 1 } {
      error "eco_slew: net $net_name has [expr { [llength $driver] + [llength $driver_port] }] drivers"
    }
    set driver_inst ""
    if { $driver_port ne "" } {
      set driver $driver_port
      set driver_name [get_full_name $driver_port]
      set original port
      set worst [net_worst_slew $net {}]
      set candidates {}
    } else {
      set driver_inst [get_cells -of_objects $driver]
      set driver_name [get_full_name $driver_inst]
      set inst [sta::sta_to_db_inst $driver_inst]
      set original [[$inst getMaster] getName]
      set worst [net_worst_slew $net $driver_inst]
      set candidates [driver_candidates $original]
    }

    # A stronger driver, judged on the net's present extraction
    set chosen ""
    foreach candidate $candidates {
      $inst swapMaster [$db findMaster $candidate]
      set slew [net_worst_slew $net $driver_inst]
      if { $slew <= $target_slew } {
        set chosen $candidate
        break
      }
    }
    if { $chosen ne "" } {
      $inst swapMaster [$db findMaster $chosen]
      incr resized
      lappend lines [format "  net %s: driver %s %s -> %s, worst slew %.1f -> %.1f ps" $net_name \
        $driver_name $original $chosen $worst [net_worst_slew $net $driver_inst]]
      continue
    }
    if { $driver_inst ne "" } {
      $inst swapMaster [$db findMaster $original]
    }

    # Where the wire itself is too slow, a repeater halfway to the loads over the threshold
    set loads {}
    foreach pin $pins {
      if { [get_property $pin direction] eq "input" } {
        lappend loads $pin
      }
    }
    if { $loads eq "" } {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    lassign [pin_center $driver] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [pin_center $load] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr { ($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu }]
    set y [expr { ($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu }]
    # insert_buffer appends a number to the names it is given
    insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew_buf_$repeaters -net_name eco_slew_net_$repeaters
    set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    lappend lines [format "  net %s: driver %s %s, worst slew %.1f ps, no driver meets %.0f ps: repeater %s at (%.1f, %.1f) um for %d loads" \
      $net_name $driver_name $original $worst $target_slew [get_full_name $repeater] $x $y [llength $loads]]
    incr repeaters
  } message]
  if { $code == 1 } {
    if { $inst ne "" && $original ne "" && $original ne "port" } {
      $inst swapMaster [$db findMaster $original]
    }
    lappend lines "  net $net_name: not repaired ($message)"
    incr failed
  }
}

eco_legalize $block $before
set touched [eco_touched_nets $block $before {}]
set routing [eco_route $block $touched [file rootname $::env(ECO_REPORT)]_drc.rpt 0]
eco_fill

write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc

set line [format "slew pass on %s (%s): %d pins over %.0f ps on %d nets, %d drivers resized, %d repeaters, %d not repaired, %d nets routed again (%s detailed route)" \
  [file tail $::env(DATABASE)] $timing [dict size $over] $select_slew [dict size $nets] $resized $repeaters $failed [dict size $touched] $routing]
puts $line
set report [open $::env(ECO_REPORT) a]
puts $report [join [concat [list $line] $lines] \n]
close $report
