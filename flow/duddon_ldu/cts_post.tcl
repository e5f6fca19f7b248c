# After the tree: each tap's registers delayed to the partition's insertion delay, then the SDC again and
# timing repair

# Insertion delay on clk_core in a partition view: the middle of its earliest and latest register, rise
# and fall averaged. The latest alone would put the top's registers late on most of the partition's.
proc partition_insertion { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {pin("clk_core")} $text]
  set sum 0.0
  foreach arc {min_clock_tree_path max_clock_tree_path} {
    set at [string first $arc $text $start]
    if { $start < 0 || $at < 0 } {
      utl::error FLW 944 "$path has no $arc on clk_core"
    }
    regexp -start $at {cell_rise[^"]*"([0-9.]+)"[^"]*cell_fall[^"]*"([0-9.]+)"} $text -> rise fall
    set sum [expr { $sum + $rise + $fall }]
  }
  return [expr { $sum / 4.0 }]
}

# Register clock pins below a net, through buffers and clock gates
proc tree_registers { net } {
  set pins {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|ICG)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $master] } {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Buffers between a tap and the root of its register tree
proc delay_tap { block link count } {
  set net [$block findNet clknet_tap_$link]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $::delay_cell]
  lassign [[$block findInst tap_$link] getLocation] x y
  set input $net
  for { set index 0 } { $index < $count } { incr index } {
    set name clkdelay_${link}_[incr ::delay_count]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block clknet_$name]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
# Parasitics before the SDC, which picks the register nearest the mean clock arrival as it is read
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(LDU_FLOW_SDC)
set_propagated_clock [all_clocks]

# Slew limit on every pin, the partitions' inputs too, whose views carry none. Without it repair saw no
# limit at a partition pin: link 0's mbist_address[5] ran 275 um of M2 unbuffered and reached its pin with
# a 1,232 ps edge, which the partition's hold cell there turned into 479 ps (flat timing on R6, -120.3 ps
# at SS). The flow writes this stage's SDC with the limit, and the global route's repair reads it.
set_max_transition 320 [current_design]

# Partition latency
# The tree builder's own balancing finds no clock paths below the taps (CTS-0179), so the taps' register
# trees are delayed here. The delay is in buffers, which scale with the corner as the partition's own
# tree does. Arrivals are the slow corner's.
set block [ord::get_db_block]
set ::delay_cell BUFx12f_ASAP7_75t_L
set ::delay_count 0
set insertion [partition_insertion $::env(LINK_LIB)]
set step 17.5

proc balance_taps { block insertion step } {
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set added 0
    for { set link 0 } { $link < 8 } { incr link } {
      set registers [tree_registers [$block findNet clknet_tap_$link]]
      set pin [get_pins "g_link\\\[$link\\\].u_link/clk_core"]
      set target [expr { [get_property $pin arrival_max_rise] + $insertion }]
      set mean [mean_arrival $registers]
      set count [expr { int(round(($target - $mean) / $step)) }]
      utl::info FLW 945 [format "tap %d: %d registers at %.1f ps, partition registers at %.1f ps (insertion %.1f), %d delay buffers" \
        $link [llength $registers] $mean $target $insertion [expr { max(0, $count) }]]
      if { $count > 0 } {
        delay_tap $block $link $count
        incr added $count
      }
    }
    if { $added == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
balance_taps $block $insertion $step

# Early register groups
# A tap's registers that no clock gate drives (slice control, reset pipeline, scan end latches) sit two
# to four buffer levels above the gated slice entries that set the tap's mean, so they arrived 80 to
# 110 ps early (run R6, 35 port registers outside the 50 ps window). Each group of registers on one net
# that is more than 30 ps early gets a chain of delay buffers in front of its clock pins.
proc delay_pins { block iterms count } {
  set master [[ord::get_db] findMaster $::delay_cell]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  set input [[lindex $iterms 0] getNet]
  for { set index 0 } { $index < $count } { incr index } {
    set name clkdelay_early_[incr ::delay_count]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block clknet_$name]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
}

set early_buffers 0
for { set link 0 } { $link < 8 } { incr link } {
  set registers [tree_registers [$block findNet clknet_tap_$link]]
  set mean [mean_arrival $registers]
  set groups {}
  foreach name $registers {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
  }
  dict for {net members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr { $sum + [lindex $member 1] }]
    }
    set early [expr { $mean - $sum / [llength $members] }]
    if { $early < 30.0 } {
      continue
    }
    set count [expr { int(round($early / $step)) }]
    utl::info FLW 949 [format "tap %d: %d registers on %s at %.1f ps against %.1f ps, %d delay buffers" \
      $link [llength $members] $net [expr { $sum / [llength $members] }] $mean $count]
    delay_pins $block [lmap member $members { lindex $member 0 }] $count
    incr early_buffers $count
  }
}
utl::info FLW 950 "$early_buffers delay buffers in front of early registers"
detailed_placement
estimate_parasitics -placement
balance_taps $block $insertion $step
global_connect
detailed_placement

# Delay cells for hold repair. The platform bars them with every *xp* cell, for pin access at routing,
# but a buffer chain takes about twice the cells.
unset_dont_use [get_lib_cells */HB*]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold at the fabric inputs
# Their budgets count from a reference register on another branch of the tree, so the derates on the
# unshared latency leave 20 to 50 ps of hold to find on some 7,000 endpoints, which repair_timing takes one
# at a time and gives up on. A delay cell or two in front of each endpoint, where setup leaves room, does
# it at once. Setup slacks are read once the paths are done with, since reading them retimes.
proc delay_pin { block iterm cells } {
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set net [$iterm getNet]
  $iterm disconnect
  foreach cell $cells {
    set name hold_cell_[incr ::hold_cells]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block net_$name]
    [$inst findITerm Y] connect $net
  }
  $iterm connect $net
}

# Cells for a hold need and a setup room (ps): HB4xp67 gives about 35 ps at FF for 105 at SS, BUFx2
# about 15 for 45. A need of 15 ps or less takes a BUFx2 only, so that no endpoint gets twice its need.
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

set ::hold_cells 0
set hold_target [expr { $::env(HOLD_SLACK_MARGIN) + 5.0 }]
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $hold_target] {
  set pin [get_property $path endpoint]
  if { [get_property $pin direction] == "input" && ![get_property $pin is_clock] } {
    lappend misses [list $pin [get_property $path slack]]
  }
}
set misses [lmap miss $misses { list {*}$miss [get_property [lindex $miss 0] slack_max] }]
foreach miss $misses {
  lassign $miss pin slack setup
  set cells [hold_cells [expr { $hold_target - $slack }] [expr { $setup - 20.0 }]]
  if { [llength $cells] > 0 } {
    delay_pin $block [sta::sta_to_db_pin $pin] $cells
  }
}
utl::info FLW 947 "$::hold_cells delay cells in front of [llength $misses] hold endpoints"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
