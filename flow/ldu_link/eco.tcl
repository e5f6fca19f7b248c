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

source [file join [file dirname [file normalize [info script]]] .. eco_route.tcl]
set before [eco_snapshot $block]

remove_fillers
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M4-M6 -signal M2-M6
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]

# Clock registers below a net, through buffers
proc clock_sink_arrivals { net } {
  set arrivals {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^BUF} $master] } {
        set out [$inst findITerm Y]
        if { [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      } elseif { [regexp {^(DFF|SDF|DLL|DHL)} $master] } {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if { $pin != "" } {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}
set all_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock"] {
  lappend all_arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr { [tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals] }]
set extra_nets {}

# Late clock gates: CTS can hang a gate on a leaf buffer 25 um away while a sibling gate beside it sits on
# a nearer leaf that arrives 20 ps earlier (the first TX skid entry, run R5). A gate whose registers run
# more than 35 ps behind the mean moves to the nearest leaf buffer within 15 um that arrives earlier,
# unless that would pull its earliest register more than 35 ps ahead of the mean. This comes before any
# other clock edit, while the arrivals still match the extraction.
set gates_moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set arrivals [clock_sink_arrivals [[$inst findITerm GCLK] getNet]]
  if { $clock_net == "NULL" || $arrivals == {} } {
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  if { $latest - $mean_arrival <= 35.0 } {
    continue
  }
  set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_distance 15.0
  foreach driver [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$driver getName]] } {
      continue
    }
    set out_net [[$driver findITerm Y] getNet]
    if { $out_net == "NULL" || $out_net == $clock_net } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) }]
    if { $distance >= $best_distance } {
      continue
    }
    set gain [expr { $gate_arrival - [get_property [get_pins [$driver getName]/Y] arrival_max_rise] }]
    if { $gain < 5.0 || $mean_arrival - ($earliest - $gain) > 35.0 } {
      continue
    }
    set best $driver
    set best_distance $distance
    set best_gain $gain
  }
  if { $best == "" } {
    continue
  }
  set new_net [[$best findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $new_net
  dict set extra_nets [$clock_net getName] $clock_net
  dict set extra_nets [$new_net getName] $new_net
  puts [format "eco: %s moved from %s to %s (%.1f um away, about %.1f ps earlier; registers %.1f to %.1f ps against a mean of %.1f ps)" \
    [$inst getName] [$clock_net getName] [$new_net getName] $best_distance $best_gain $earliest $latest $mean_arrival]
  incr gates_moved
}

# Port skew: cts_post.tcl split slow branches of the tree with a buffer level, and where that level lies
# behind a clock gate (the first TX skid entry) its registers arrive 50 to 80 ps after the others, beyond
# the port-register window. Such a split buffer is taken out again: its loads go back onto its input net.
set splits_removed 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_split_* [$inst getName]] } {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set arrivals [clock_sink_arrivals $out_net]
  if { $arrivals == {} } {
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  if { $latest - $mean_arrival <= 25.0 } {
    continue
  }
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  puts [format "eco: %s taken out (%d registers below, latest %.1f ps against a mean of %.1f ps)" \
    [$inst getName] [llength $arrivals] $latest $mean_arrival]
  dict set extra_nets [$in_net getName] $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr splits_removed
}

# Clock pins with a slow edge, from a sink far from its leaf buffer. A register whose leaf buffer lies more
# than 10 um away moves to the nearest sibling leaf buffer (the same buffer above it) that lies at most half
# as far: in runs R16 and R17 the clock tree stage hung u_tx_framer.g_entry[2].entry[205] on a leaf buffer
# 31 um below it, beside a sibling 8 um away, and the buffer that this round then put beside the register
# hung on the far end of that leaf, whose other far sink (entry[207]) ended at 224.6 ps. What is left (a
# chain's last lockup latch beside the scan ports): a buffer beside the slow pins on the same net.
set slow_clock_pins {}
set sinks_moved 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if { [get_property $pin slew_max] <= 55 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  set moved 0
  if { $driver != "" && [string match clkbuf_leaf_* [$driver getName]] } {
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] dx dy
    lassign [[$iterm getInst] getLocation] px py
    set own_distance [expr { (abs($dx - $px) + abs($dy - $py)) / double($dbu) }]
    set best ""
    set best_distance [expr { $own_distance / 2.0 }]
    if { $own_distance > 10.0 && $parent != "NULL" } {
      foreach sibling_pin [$parent getITerms] {
        set sibling [$sibling_pin getInst]
        if { $sibling == $driver || ![string match clkbuf_leaf_* [$sibling getName]] || [$sibling_pin isOutputSignal] } {
          continue
        }
        lassign [$sibling getLocation] sx sy
        set distance [expr { (abs($sx - $px) + abs($sy - $py)) / double($dbu) }]
        if { $distance < $best_distance } {
          set best $sibling
          set best_distance $distance
        }
      }
    }
    if { $best != "" } {
      set new_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $new_net
      dict set extra_nets [$net getName] $net
      dict set extra_nets [$new_net getName] $new_net
      puts [format "eco: %s moved from %s (%.1f um away) to %s (%.1f um away)" [get_full_name $pin] \
        [$net getName] $own_distance [$new_net getName] $best_distance]
      incr sinks_moved
      set moved 1
    }
  }
  if { !$moved } {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "eco: $sinks_moved registers with a slow clock pin moved to a nearer sibling leaf"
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

# Slew: the SDC's limit with a margin, since the new nets are estimated and the old ones keep their extraction
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
# Delay cells for hold only: repair_design took HB1xp67 as a wire repeater (250 ps, run R3)
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8 -verbose
set_dont_use [get_lib_cells */HB*]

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
report_check_types -max_slew -max_capacitance -violators

eco_legalize $block $before
set touched [eco_touched_nets $block $before $extra_nets]
set routing [eco_route $block $touched [file rootname $::env(ECO_REPORT)]_drc.rpt]
eco_fill

write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc

lappend summary "$splits_removed clock split buffers taken out, $gates_moved clock gates moved to an earlier leaf, $sinks_moved registers moved to a nearer leaf, $clock_buffers clock buffers for slow clock pins, $inserted hold buffers by hand, [dict size $touched] nets routed again ($routing detailed route)"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
