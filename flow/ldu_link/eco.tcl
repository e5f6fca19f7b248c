# ECO on the routed partition: the extracted parasitics at both corners, repair of what is left (setup,
# hold, slew), an incremental route, and the fill stage of the flow variant eco.
# Environment: DATABASE, SPEF, FLOW_SDC, MACRO_LIBS, PLATFORM_DIR, ECO_OUTPUT, ECO_REPORT

# Libraries at both corners
define_corners slow fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ASAP7 has one RC set, so both corners read the same extraction
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
unset_dont_use [get_lib_cells */HB*]

proc eco_summary { label } {
  set line [format "%-8s setup WNS %7.1f TNS %9.1f  hold WNS %6.1f TNS %8.1f (ps, both corners)  slew misses %d  cap misses %d" \
    $label [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e12 }] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

set summary [list [eco_summary before]]
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# Cells and places before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M4-M6 -signal M2-M6
global_route -start_incremental

# Clock buffers and gates within 1.5 um of a pair of M5 straps. They switch every cycle, and with straps
# 5.4 um apart one at the far end of a row segment, 4 um of M1 and M2 rail from the nearest strap, drew a
# drop of 1% of the supply. The 2.7 um grid keeps every cell within 1.35 um.
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" && [$box yMax] - [$box yMin] > 20 * $dbu } {
      lappend straps [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}
set straps [lsort -integer -unique $straps]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [[$block getCoreArea] xMin]
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box xMax] [$box yMin] }]
set moved_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(BUF|ICG)} [$master getName]] } {
    continue
  }
  if { [regexp {^BUF} [$master getName]] } {
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
      continue
    }
  }
  set box [$inst getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]

  # Straps over the cell's own row segment only
  set width [$master getWidth]
  set reachable {}
  foreach row $rows {
    lassign $row low high bottom
    if { $bottom == [$box yMin] && $low <= [$box xMin] && [$box xMax] <= $high } {
      foreach strap $straps {
        if { $strap - $width > $low && $strap + $width < $high } {
          lappend reachable $strap
        }
      }
      break
    }
  }
  if { $reachable == {} } {
    continue
  }
  set nearest [lindex [lsort -integer -command [list apply {{centre a b} {
    expr { abs($a - $centre) - abs($b - $centre) }
  }} $centre] $reachable] 0]
  # The VSS strap stands 0.192 um east of its VDD strap
  set pair [expr { $nearest + round(0.096 * $dbu) }]
  if { abs($centre - $pair) <= 1.5 * $dbu } {
    continue
  }
  set x [expr { $pair - [$master getWidth] / 2 }]
  set x [expr { $core_x + round(double($x - $core_x) / $site_width) * $site_width }]
  $inst setLocation $x [lindex [$inst getLocation] 1]
  incr moved_clock
}
detailed_placement
puts "eco: $moved_clock clock buffers and gates moved beside the M5 straps"

# Clock pins with a slow edge, from a sink far from its leaf buffer (a chain's last lockup latch beside
# the scan ports): a buffer beside them on the same net
set slow_clock_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if { [get_property $pin slew_max] > 55 } {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_buffers 0
dict for {net_name pins} $slow_clock_pins {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  incr clock_buffers
}
puts "eco: $clock_buffers clock buffers for slow clock pins"

repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 8 -verbose

# Hold misses that repair_timing leaves: a buffer in front of the endpoint
set inserted 0
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
  set pin [get_property $path endpoint]
  if { [get_property $pin direction] != "input" } {
    continue
  }
  if { [string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name eco_hold_$inserted \
    -net_name eco_hold_net_$inserted
  incr inserted
}
puts "eco: $inserted hold buffers inserted by hand"
lappend summary "[eco_summary repaired] (new nets without parasitics)"

detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] != $now } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched. That
# net's wires go too, and the route runs again.
if { [dict size $touched] > 0 } {
  for { set attempt 0 } { $attempt < 5 } { incr attempt } {
    if { ![catch { detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 1 } message] } {
      break
    }
    # The error carries only its code; the pin is in the log
    set log [open [file rootname $::env(ECO_REPORT)].log]
    set text [read $log]
    close $log
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
    if { $found == {} } {
      error $message
    }
    lassign [lrange $found end-2 end] -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: DRT-1231 on $inst_name/$pin_name, net [$net getName] routed again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
}

# Fill as the flow has it, decaps included, in every Vt
set fillers {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${base}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc

lappend summary "$moved_clock clock cells moved beside the straps, $clock_buffers clock buffers for slow clock pins, $inserted hold buffers by hand, [dict size $touched] nets routed again"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
