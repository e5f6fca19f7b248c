# ECO on the routed partition: the extracted parasitics at both corners, repair of what is left (setup,
# hold, slew), an incremental route, and the fill stage of the flow variant eco.
# Environment: DATABASE, SPEF, FLOW_SDC, MACRO_LIBS, PLATFORM_DIR, ECO_OUTPUT, ECO_REPORT

# Libraries at both corners
define_corners slow fast
set ::liberty_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] .. read_libs.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1

# Parasitics before the SDC: its port budgets count from the register nearest the mean clock arrival,
# which it picks as it is read, and sign-off picks it with the extraction in place. ASAP7 has one RC
# set, so both corners read the same extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
# The other half of the same split (the split buffer on the same input net) goes with it: in run R18 the
# round took out clkbuf_split_7_110899 of g_entry[0]'s tree and kept its partner clkbuf_split_7_010898,
# whose input net then carried the first half's leaves as well; its 16 registers arrived 53.3 ps after
# the port registers' mean at SS at sign-off, against 50.
set late_splits {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_split_* [$inst getName]] } {
    continue
  }
  set arrivals [clock_sink_arrivals [[$inst findITerm Y] getNet]]
  if { $arrivals == {} } {
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  if { $latest - $mean_arrival > 25.0 } {
    dict set late_splits [$inst getName] [format "%d registers below, latest %.1f ps against a mean of %.1f ps" \
      [llength $arrivals] $latest $mean_arrival]
  }
}
set split_removals {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_split_* [$inst getName]] } {
    continue
  }
  if { [dict exists $late_splits [$inst getName]] } {
    dict set split_removals [$inst getName] [list $inst [dict get $late_splits [$inst getName]]]
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set partner [$iterm getInst]
    if { $partner != $inst && [dict exists $late_splits [$partner getName]] } {
      dict set split_removals [$inst getName] [list $inst "the other half of [$partner getName]"]
    }
  }
}
set splits_removed 0
dict for {name removal} $split_removals {
  lassign $removal inst reason
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  puts "eco: $name taken out ($reason)"
  dict set extra_nets [$in_net getName] $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr splits_removed
}

# Clock pins with a slow edge, from a sink far from its leaf buffer. A register whose leaf buffer lies more
# than 10 um away moves to the nearest leaf buffer of the same tree (below the same clock gate or clock
# port) that lies at most half as far and whose output arrives no more than 15 ps outside the span from
# its own leaf buffer's output to the register's clock pin, so that its clock stays near what timing was
# closed on (a sibling under the same buffer always does): in runs
# R16 and R17 the clock tree stage hung u_tx_framer.g_entry[2].entry[205] on a leaf buffer 31 um below it,
# beside a sibling 8 um away, and the buffer that this round then put beside the register hung on the far
# end of that leaf, whose other far sink (entry[207]) ended at 224.6 ps. In R17's tree, sticky[1] and
# sticky[3] hung on a leaf of clk_core_regs 48 um away, while a leaf buffer of that tree under another
# parent stood 5 um from them; on R17's routed database (trial T5) the buffer that this round put for them
# and for that leaf's other slow pins sat between the two groups, and its pins ended at 60.3 ps at TT.
# The far sinks' wire slows the near ones too, so slow pins left on a net that lost a register here get
# no buffer. What is left (a chain's last lockup latch beside the scan ports): a buffer beside the slow
# pins on the same net.

# The net above a clock buffer where its tree starts: the first whose driver is not a buffer
proc clock_root_net { inst } {
  set net [[$inst findITerm A] getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] || [[$inst findITerm Y] getNet] == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaf_buffers [list $inst [clock_root_net $inst] $x $y \
    [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
set slow_clock_pins {}
set left_nets {}
set sinks_moved 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if { [get_property $pin slew_max] <= 55 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set sta_net [get_full_name [get_nets -of_objects $pin]]
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  set moved 0
  if { $driver != "" && [string match clkbuf_leaf_* [$driver getName]] } {
    set root [clock_root_net $driver]
    set pin_arrival [get_property $pin arrival_max_rise]
    set leaf_arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set earliest [expr { min($pin_arrival, $leaf_arrival) - 15.0 }]
    set latest [expr { max($pin_arrival, $leaf_arrival) + 15.0 }]
    lassign [$driver getLocation] dx dy
    lassign [[$iterm getInst] getLocation] px py
    set own_distance [expr { (abs($dx - $px) + abs($dy - $py)) / double($dbu) }]
    set best ""
    set best_distance [expr { $own_distance / 2.0 }]
    if { $own_distance > 10.0 && $root != "NULL" } {
      foreach leaf $leaf_buffers {
        lassign $leaf candidate candidate_root sx sy arrival
        if { $candidate == $driver || $candidate_root != $root || $arrival < $earliest || $arrival > $latest } {
          continue
        }
        set distance [expr { (abs($sx - $px) + abs($sy - $py)) / double($dbu) }]
        if { $distance < $best_distance } {
          set best $candidate
          set best_distance $distance
          set best_arrival $arrival
        }
      }
    }
    if { $best != "" } {
      set new_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $new_net
      dict set extra_nets [$net getName] $net
      dict set extra_nets [$new_net getName] $new_net
      dict set left_nets $sta_net 1
      puts [format "eco: %s moved from %s (%.1f um away) to %s (%.1f um away; buffer outputs %.1f and %.1f ps, clock pin %.1f ps)" \
        [get_full_name $pin] [$net getName] $own_distance [$new_net getName] $best_distance $leaf_arrival $best_arrival \
        $pin_arrival]
      incr sinks_moved
      set moved 1
    }
  }
  if { !$moved } {
    dict lappend slow_clock_pins $sta_net $pin
  }
}
puts "eco: $sinks_moved registers with a slow clock pin moved to a nearer leaf of their tree"
set clock_buffers 0
dict for {net_name pins} $slow_clock_pins {
  if { [dict exists $left_nets $net_name] } {
    puts "eco: [llength $pins] slow clock pins left on $net_name, which lost a register above"
    continue
  }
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

# The clock nets changed above get their global routes now, before the nets of the repair below and the
# nets routed again for pins across a worker edge compete for the channel beside the frame banks: routed
# together with them, the leaf of g_entry[2] that lost entry[205] took a detour to x = 5 um in trials T6
# and T7 (126 and 143 um of wire for pins 6 um by 32 um apart), and alone its guides stayed within
# x 33.6 to 38.2 um (a global routing probe on R17's routed database)
global_route -end_incremental
global_route -start_incremental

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
