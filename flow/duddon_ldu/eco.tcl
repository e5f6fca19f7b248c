# ECO on the routed top, one corner a session: the fast session (HOLD_MISSES_OUT) lists the hold misses,
# the slow one repairs setup and slew, puts delay cells where the fast session found misses, routes the
# changes and writes the fill stage of its flow variant, even when nothing is repaired. The second round
# runs the same script on the first round's database and its own extraction, with ECO_PREFIX naming its
# cells apart and ECO_CLOCK_EDITS=0.
# Environment: DATABASE, SPEF, FLOW_SDC, MACRO_LIBS, LIB_CORNER, PLATFORM_DIR, and HOLD_MISSES_OUT or
# HOLD_MISSES, ECO_OUTPUT, ECO_REPORT, ECO_PREFIX (default eco), ECO_CLOCK_EDITS (default 1)

# A session with both corners loaded gave the partition's fast view slow delays: hold WNS -21.7 ps where
# sign-off found -9.9 ps, and 2,376 delay cells that did not route (run R6).
source [file join [file dirname [file normalize [info script]]] .. read_libs.tcl]
set prefix [expr { [info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco" }]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
# Parasitics before the SDC: its port budgets count from the register nearest the mean clock arrival,
# which it picks as it is read, and sign-off picks it with the extraction in place.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc eco_summary { label } {
  set line [format "%-8s setup WNS %7.1f TNS %9.1f  hold WNS %6.1f TNS %8.1f (ps, %s)  slew misses %d  cap misses %d" \
    $label [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e12 }] $::env(LIB_CORNER) \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

set summary [list [eco_summary before]]
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# Fast session: the hold misses at input pins, fabric inputs mostly, whose budget counts from a reference
# register on another branch, with the slack short of 10 ps in the flow mode.
# A partition's input pin needs 18 ps more. Its view's hold constraint is written without the SDC's 5%
# derate (write_timing_model times the partition at nominal delays), so it misses the late derate on the
# partition's own clock to the capturing register and the early derate on its path from the pin to it.
# Measured on the partition of run R23 at FF, at each input pin's binding register: 13.4 to 15.2 ps on the
# lane inputs and at most 17.7 ps on any input; flat timing of R24's first ECO round found the lane inputs
# 15.5 ps worse than the top's session did (-12.3 ps at a pin the top read at +3.2 ps).
set hold_target 10.0
set partition_hold_margin 18.0
proc partition_pin { pin } {
  return [expr { [get_property [get_cells -of_objects $pin] ref_name] == "ldu_link" }]
}
proc pin_hold_target { pin } {
  return [expr { $::hold_target + ([partition_pin $pin] ? $::partition_hold_margin : 0.0) }]
}
if { [info exists ::env(HOLD_MISSES_OUT)] } {
  set file [open $::env(HOLD_MISSES_OUT) w]
  puts $file "# [lindex $summary 0]"
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr { $hold_target + $partition_hold_margin }]] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if { [get_property $pin direction] == "input" && $slack < [pin_hold_target $pin] } {
      puts $file "[get_full_name $pin] $slack"
      incr count
    }
  }
  close $file
  puts "eco: $count hold misses listed"
  exit
}

source [file join [file dirname [file normalize [info script]]] .. eco_route.tcl]
set before [eco_snapshot $block]

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -start_incremental

# Slew: the SDC's limit with a margin, since the new nets are estimated and the old ones keep their extraction
repair_design -slew_margin 15 -cap_margin 10
# No buffer removal: in run R24 the second round's repair_timing stopped with a segmentation fault in its
# buffer-removal move (Resizer::stitchTrees under estimateSlewsAfterBufferRemoval), on the first round's
# database. The top's rounds mend a few setup endpoints by resizing (round 1 of R24: 1 resize, no buffer
# removed), so the move is not needed.
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal -verbose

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

# Pins of one net in groups whose members lie within 20 um of the group's first pin (in x order), each
# group with the mean of its members' places: a buffer for such a group drives at most 20 um of wire.
# Entries are {pin x y}; groups are {x y pins}.
proc near_groups { entries } {
  set groups {}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry pin x y
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] x0 y0 members
      if { abs($x - $x0) <= 20.0 && abs($y - $y0) <= 20.0 } {
        lset groups $index 2 [concat $members [list $entry]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $entry]]
    }
  }
  return [lmap group $groups {
    set members [lindex $group 2]
    list [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] }] \
         [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] }] \
         [lmap member $members { lindex $member 0 }]
  }]
}

proc pin_place { pin dbu } {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Clock edits, in the first round only: the second round's hold list comes before its edits, so clock
# edits there would leave the hops behind them unrepaired, as R8's first round did.
set clock_edits [expr { ![info exists ::env(ECO_CLOCK_EDITS)] || $::env(ECO_CLOCK_EDITS) }]
set latches_moved 0
set ring_buffers 0
set ring_levels 0
set ring_delay_buffers 0
set clock_buffers 0
set joined_pins 0
set dbu [$block getDbUnitsPerMicron]
if { $clock_edits } {
  # Scan latches into the partitions: a latch whose half cycle into scan_in is short of 10 ps takes its
  # clock from higher up its tap's tree, at most 90 ps earlier, so that the skew across levels stays within
  # 100 ps. The partition pads scan_in for its own hold, and that delay counts in the half cycle at 1 GHz.
  foreach inst [$block getInsts] {
    if { ![string match scan_lockup_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    if { $output == "NULL" } {
      continue
    }
    set feeds_partition 0
    foreach iterm [$output getITerms] {
      if { [[$iterm getInst] isBlock] } {
        set feeds_partition 1
      }
    }
    set slack [get_property [get_pins [$inst getName]/Q] slack_max]
    if { !$feeds_partition || $slack >= 10.0 } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set here [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set net [$clock_pin getNet]
    set target ""
    set gain 0.0
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
      if { $here - $arrival > 90.0 } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set target $net
      set gain [expr { $here - $arrival }]
      if { $gain >= 25.0 - $slack } {
        break
      }
    }
    if { $target == "" } {
      continue
    }
    dict set rerouted [[$clock_pin getNet] getName] [$clock_pin getNet]
    dict set rerouted [$target getName] $target
    $clock_pin disconnect
    $clock_pin connect $target
    puts [format "eco: %s clocked from %s, %.1f ps earlier (setup slack %.1f ps)" [$inst getName] [$target getName] $gain $slack]
    incr latches_moved
  }

  # Partition clk_ring pins: the tree builder reaches them in clusters of four spread over 400 um, with edges
  # of up to 200 ps at SS. A buffer beside each pin gives the pin a sharp edge.
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "ldu_link" } {
      continue
    }
    set pin [$inst findITerm clk_ring]
    set driver [[$pin getNet] getFirstOutput]
    if { $driver != "NULL" && [regexp {^eco[0-9]*_ring_[0-9]+$} [[$driver getInst] getName]] } {
      continue
    }
    eco_chain $block $pin BUFx12f_ASAP7_75t_L ${prefix}_ring
    incr ring_buffers
  }


  # clk_ring across levels: the tree builder reaches the top's ring registers 50 to 115 ps before the
  # partitions' ring registers that they exchange data with (at SS on R8's final database: the ring node's
  # ring_out registers at 385 ps against link 0's at 479, return_valid[0][0] at 336 against link 7's at 452;
  # flat timing gave -105.6 ps). Such a register gets buffers in front of its clock pin, one level at a time
  # for the registers of a leaf net that still need it, until it is within 25 ps of the mean of those
  # partitions. A partition's arrival is its pin's plus the view's insertion delay, as the clock report
  # counts it. Hold on the hops behind them is left to the second round.
  proc view_insertion { path pin } {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    set sum 0.0
    foreach arc {min_clock_tree_path max_clock_tree_path} {
      set at [string first $arc $text $start]
      if { $start < 0 || $at < 0 } {
        utl::error FLW 952 "$path has no $arc on $pin"
      }
      regexp -start $at {cell_rise[^"]*"([0-9.]+)"[^"]*cell_fall[^"]*"([0-9.]+)"} $text -> rise fall
      set sum [expr { $sum + $rise + $fall }]
    }
    return [expr { $sum / 4.0 }]
  }

  # Top register clock pins on the clk_ring tree, through buffers and inverters from the port
  proc ring_sinks { block } {
    set sinks {}
    set queue [list [[$block findBTerm clk_ring] getNet]]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV)} $master] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend queue $output
          }
        } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
          lappend sinks [$inst getName]
        }
      }
    }
    return $sinks
  }

  set insertion [view_insertion [lindex $::env(MACRO_LIBS) 0] clk_ring]
  for { set link 0 } { $link < 8 } { incr link } {
    set link_arrival($link) [expr { [get_property [get_pins "g_link\\\[$link\\\].u_link/clk_ring"] arrival_max_rise] + $insertion }]
  }
  set sinks [ring_sinks $block]
  set ring_links {}
  foreach path [find_timing_paths -through [get_pins {g_link*/ring_* g_link*/rst_ring_n}] -path_delay min \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    if { [regexp {^g_link\[([0-7])\]\.u_link/} $start -> link] } {
      set register [file dirname $end]
    } elseif { [regexp {^g_link\[([0-7])\]\.u_link/} $end -> link] } {
      set register [file dirname $start]
    } else {
      continue
    }
    dict lappend ring_links $register $link
  }
  set ring_targets {}
  foreach name $sinks {
    set register [string map {\\ ""} $name]
    if { ![dict exists $ring_links $register] } {
      continue
    }
    set links [lsort -unique [dict get $ring_links $register]]
    dict set ring_targets $name [expr { [tcl::mathop::+ {*}[lmap link $links { set link_arrival($link) }]] / [llength $links] }]
  }
  puts "eco: [dict size $ring_targets] top clk_ring registers exchange data with a partition"

  while { $ring_levels < 6 } {
    set groups {}
    set worst 0.0
    dict for {name target} $ring_targets {
      set pin [get_pins $name/CLK]
      set need [expr { $target - [get_property $pin arrival_max_rise] }]
      set worst [expr { max($worst, $need) }]
      if { $need > 25.0 } {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "eco: clk_ring level %d, top registers up to %.1f ps before their partitions, %d leaf nets to delay" \
      $ring_levels $worst [dict size $groups]]
    if { [dict size $groups] == 0 } {
      break
    }
    # One buffer for each group of a leaf's pins within 20 um: in run R9 one buffer at the middle of a leaf's
    # pins spread along link 6 gave its far ring_reset_q pins a 74.5 ps edge at TT, which the slow-pin test
    # below did not see, since the new nets have no parasitics in this session.
    dict for {net_name pins} $groups {
      foreach group [near_groups [lmap pin $pins { list $pin {*}[pin_place $pin $dbu] }]] {
        lassign $group x y members
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $members -location [list $x $y] \
          -buffer_name ${prefix}_ringdelay_$ring_delay_buffers -net_name ${prefix}_ringdelay_net_$ring_delay_buffers
        [[sta::sta_to_db_pin [lindex $members 0]] getNet] setSigType CLOCK
        incr ring_delay_buffers
      }
    }
    incr ring_levels
  }

  # Clock pins with a slow edge, from sinks far from their leaf buffer (the ring reset pipeline beside each
  # partition, 79.6 ps at TT in run R6): a buffer beside each group of them on the same net. The limit is
  # 60 ps at TT, and these edges are 6 to 10% slower at SS, so pins over 60 ps at SS take one. Pins are
  # grouped within 20 um: one buffer at the middle of a leaf's slow pins 150 um apart left its far pins at
  # 75.7 ps at TT (run R8).
  # The new buffers' inputs load the wire at the slow pins' end, which slows the pins on the way there, and
  # the new nets have no parasitics in this session, so the test below does not see it: link 6's lockup
  # latch and last ring_reset_q flop, 36 um from their leaf buffer and 15 um short of the slow pins, were at
  # 53.1 ps at SS before the ECO and 62.5 ps at TT after it (run R11). A pin over 45 ps at SS on a net that
  # takes buffers joins the groups when it lies nearer to one of the net's slow pins than the net's driver.
  set slow_clock_pins {}
  set near_limit_pins {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if { $slew > 45 } {
      set entry [list $pin {*}[pin_place $pin $dbu]]
      set net_name [get_full_name [get_nets -of_objects $pin]]
      if { $slew > 60 } {
        dict lappend slow_clock_pins $net_name $entry
      } else {
        dict lappend near_limit_pins $net_name $entry
      }
    }
  }
  set joined_pins 0
  dict for {net_name entries} $slow_clock_pins {
    if { ![dict exists $near_limit_pins $net_name] } {
      continue
    }
    set driver [[[sta::sta_to_db_pin [lindex $entries 0 0]] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set driver_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    foreach entry [dict get $near_limit_pins $net_name] {
      lassign $entry pin x y
      foreach slow $entries {
        lassign $slow slow_pin slow_x slow_y
        if { abs($x - $slow_x) + abs($y - $slow_y) < abs($driver_x - $slow_x) + abs($driver_y - $slow_y) } {
          dict lappend slow_clock_pins $net_name $entry
          puts [format "eco: %s joins the slow pins of %s" [get_full_name $pin] $net_name]
          incr joined_pins
          break
        }
      }
    }
  }
  dict for {net_name entries} $slow_clock_pins {
    foreach group [near_groups $entries] {
      lassign $group x y pins
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_clkbuf_$clock_buffers -net_name ${prefix}_clknet_$clock_buffers
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr clock_buffers
    }
  }
  puts "eco: $clock_buffers clock buffers for slow clock pins ($joined_pins pins on the way to them joined)"
}

# Slow session: delay cells in front of the pins that the fast session listed, enough for 10 ps there
# (28 ps at a partition's input pin)
set inserted 0
set misses {}
set file [open $::env(HOLD_MISSES)]
foreach line [split [read $file] \n] {
  if { [string index $line 0] == "#" } {
    lappend summary [string range $line 2 end]
    continue
  }
  if { $line == "" } {
    continue
  }
  lassign $line name slack
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    utl::error FLW 951 "hold miss at $name: no such pin in the slow session"
  }
  lappend misses [list $pin $slack]
}
close $file

# HB4xp67 gives about 35 ps at FF for 105 at SS, BUFx2 about 15 for 45, and the setup slack must leave
# room for them. A need of 15 ps or less takes a BUFx2 only. The setup slacks are read once the paths are
# done with, since reading them retimes.
proc hold_cells { need room } {
  set cells {}
  while { $need > 0 && [llength $cells] < 3 } {
    if { $need > 15.0 && $room >= 105.0 } {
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

# At a partition's input pin the view's setup constraint lacks the derate as well (the partition's early clock,
# its late path from the pin), so the room that the cells may take leaves 20 ps more there.
set partition_setup_margin 20.0
set misses [lmap miss $misses { list {*}$miss [get_property [lindex $miss 0] slack_max] }]
foreach miss $misses {
  lassign $miss pin slack setup
  set room [expr { $setup - 20.0 - ([partition_pin $pin] ? $partition_setup_margin : 0.0) }]
  set cells [hold_cells [expr { [pin_hold_target $pin] - $slack }] $room]
  if { [llength $cells] > 0 } {
    eco_chain $block [sta::sta_to_db_pin $pin] $cells ${prefix}_hold
    incr inserted [llength $cells]
  }
}
puts "eco: $inserted hold buffers inserted by hand"
lappend summary "[eco_summary repaired] (new nets without parasitics)"

report_check_types -max_slew -max_capacitance -violators

# Where a new cell finds no free site beside the held ones, legalization runs again with every cell free
if { [catch { eco_legalize $block $before } message] } {
  puts "eco: legalization around held cells failed ($message), all cells free"
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement -verbose
}
set touched [eco_touched_nets $block $before $rerouted]
set routing [eco_route $block $touched [file rootname $::env(ECO_REPORT)]_drc.rpt]
eco_fill

write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc

lappend summary "$tap_flops TAP scan enables tied low, $latches_moved scan latches clocked earlier, $ring_buffers clk_ring pin buffers, $ring_delay_buffers clk_ring delay buffers in $ring_levels levels, $clock_buffers clock buffers for slow clock pins ($joined_pins pins joined on the way), $inserted hold buffers by hand, [dict size $touched] nets routed again ($routing detailed route)"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
