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

# Clock buffers and gates beside a pair of M5 straps. They switch every cycle, and at the far end of a
# row segment, 4 um of M1 and M2 rail from the nearest strap, one drew a drop of 1% of the supply.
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
  if { abs($centre - $pair) <= $dbu } {
    continue
  }
  set x [expr { $pair - [$master getWidth] / 2 }]
  set x [expr { $core_x + round(double($x - $core_x) / $site_width) * $site_width }]
  $inst setLocation $x [lindex [$inst getLocation] 1]
  incr moved_clock
}
detailed_placement
puts "eco: $moved_clock clock buffers and gates moved beside the M5 straps"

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
if { [dict size $touched] > 0 } {
  detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -bottom_routing_layer M1 \
    -top_routing_layer M6 -verbose 1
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

lappend summary "$moved_clock clock cells moved beside the straps, $inserted hold buffers by hand, [dict size $touched] nets routed again"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
