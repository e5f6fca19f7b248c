# ECO on the routed top: the extracted parasitics at both corners, repair of what is left (setup, hold,
# slew), an incremental route, and the fill stage of the flow variant eco. It writes that stage even when
# nothing is repaired.
# Environment: DATABASE, SPEF, FLOW_SDC, MACRO_LIBS_SLOW, MACRO_LIBS_FAST, PLATFORM_DIR, ECO_OUTPUT, ECO_REPORT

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
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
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
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose

# The TAP stays out of scan, because it must run while the chains shift. Its flops that the scan swap took
# (u_tap.u_sync_mbist_status) get their scan enable from the tie-low on their scan input.
set rerouted {}
set tap_flops 0
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] || ![regexp {^u_tap\.} [string map {\\ ""} [$inst getName]]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [[$inst findITerm SI] getNet]
  if { $tie == "NULL" || [$enable getNet] == $tie } {
    continue
  }
  set driver [$tie getFirstOutput]
  if { $driver == "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]] } {
    utl::warn FLW 946 "[$inst getName] has no tie-low on SI, scan enable left as it is"
    continue
  }
  dict set rerouted [[$enable getNet] getName] [$enable getNet]
  dict set rerouted [$tie getName] $tie
  $enable disconnect
  $enable connect $tie
  incr tap_flops
}
puts "eco: scan enable of $tap_flops TAP flops tied low"

# Cells in front of a load pin, placed at the pin (beside it for a partition's west pins), each on a new net
proc eco_chain { block iterm cells prefix } {
  set master [[ord::get_db] findMaster [lindex $cells 0]]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [[$iterm getInst] isBlock] } {
    set x [expr { [$box xMin] - 2 * [$master getWidth] }]
  }
  set net [$iterm getNet]
  set sigtype [$net getSigType]
  $iterm disconnect
  foreach cell $cells {
    set name ${prefix}_[incr ::eco_cells]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block net_$name]
    $net setSigType $sigtype
    [$inst findITerm Y] connect $net
  }
  $iterm connect $net
}
set ::eco_cells 0

# Partition clk_ring pins: the tree builder reaches them in clusters of four spread over 400 um, with edges
# of up to 200 ps at SS. A buffer beside each pin gives the pin a sharp edge.
set ring_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ldu_link" } {
    eco_chain $block [$inst findITerm clk_ring] BUFx12f_ASAP7_75t_L eco_ring
    incr ring_buffers
  }
}

# Hold misses that repair_timing leaves, mostly fabric inputs, whose budget counts from a reference register
# on another branch: delay cells in front of each endpoint, enough for 10 ps in the flow mode.
set hold_target 10.0
set inserted 0
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $hold_target] {
  set pin [get_property $path endpoint]
  if { [get_property $pin direction] == "input" } {
    lappend misses [list $pin [get_property $path slack]]
  }
}
# HB4xp67 gives about 35 ps at FF for 105 at SS, BUFx2 about 15 for 45, and the setup slack must leave
# room for them. The setup slacks are read once the paths are done with, since reading them retimes.
proc hold_cells { need room } {
  set cells {}
  while { $need > 0 && [llength $cells] < 3 } {
    if { $room >= 105.0 } {
      lappend cells HB4xp67_ASAP7_75t_R
      set need [expr { $need - 35.0 }]
      set room [expr { $room - 105.0 }]
    } elseif { $room >= 45.0 } {
      lappend cells BUFx2_ASAP7_75t_L
      set need [expr { $need - 15.0 }]
      set room [expr { $room - 45.0 }]
    } else {
      break
    }
  }
  return $cells
}

set misses [lmap miss $misses { list {*}$miss [get_property [lindex $miss 0] slack_max] }]
foreach miss $misses {
  lassign $miss pin slack setup
  set cells [hold_cells [expr { $hold_target - $slack }] [expr { $setup - 20.0 }]]
  if { [llength $cells] > 0 } {
    eco_chain $block [sta::sta_to_db_pin $pin] $cells eco_hold
    incr inserted [llength $cells]
  }
}
puts "eco: $inserted hold buffers inserted by hand"
lappend summary "[eco_summary repaired] (new nets without parasitics)"

detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell is routed again
set touched $rerouted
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

lappend summary "$tap_flops TAP scan enables tied low, $ring_buffers clk_ring pin buffers, $inserted hold buffers by hand, [dict size $touched] nets routed again"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
