# After the tree: long branches split, SRAM clock pins onto the register tree, then the SDC again and
# timing repair

# Clock nets below a net, through the tree's buffers
proc clock_tree_nets { net } {
  set nets [list $net]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Leaf nets, those that clock flops
proc clock_leaf_nets { net } {
  set leaves {}
  foreach candidate [clock_tree_nets $net] {
    foreach iterm [$candidate getITerms] {
      if { [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]] } {
        lappend leaves $candidate
        break
      }
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Long branches of the tree: a net that drives tree buffers and reaches them with a slow edge is split in
# two, each half of its loads behind a buffer of its own at the half's centre
proc split_slow_branches { slew_limit buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      # The tree builder's dummy loads (CKINV, output open) go along with the buffers
      if { ![regexp {^(BUF|CKINV)} [[$inst getMaster] getName]] } {
        set loads {}
        break
      }
      set worst [expr { max($worst, [get_property [get_pins [$inst getName]/A] slew_max]) }]
      lappend loads [list [$inst getName] {*}[$inst getLocation]]
    }
    if { [llength $loads] >= 4 && $worst > $slew_limit } {
      lappend branches [list [$net getName] $worst $loads]
    }
  }

  set count 0
  foreach branch $branches {
    lassign $branch net_name worst loads
    set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
    set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
    set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr { [llength $sorted] / 2 }]
    set index 0
    foreach group [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
      set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group] * $dbu) }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group] * $dbu) }]
      set pins [lmap load $group { get_pins [lindex $load 0]/A }]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_split_${count}_$index -net_name clknet_split_${count}_$index
      [[[$block findInst [lindex $group 0 0]] findITerm A] getNet] setSigType CLOCK
      incr index
    }
    utl::info FLW 933 [format "%s split in two (%d tree buffers, slowest edge %.0f ps)" $net_name [llength $loads] $worst]
    incr count
  }
  return $count
}

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LDU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A branch net of the tree builder's H-tree can run across a third of the block and reach its leaf
# buffers with edges of 180 ps, which put their registers 45 ps late (lane inputs, port registers).
split_slow_branches 60 BUFx12f_ASAP7_75t_L

# Each SRAM gets a buffer of its own beside the nearest register leaf, on that leaf buffer's input net,
# because its clock pins (25 fF each) would overload a leaf. Its clock then arrives with the registers'.
set block [ord::get_db_block]
set macro_pins {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  set box [[$inst findITerm $pin_name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 1e18
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if { $driver == "" } {
      continue
    }
    set location [[$driver getInst] getLocation]
    set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
    if { $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 931 "no register leaf of $net_name for $inst_name"
  }
  set leaf_buffer [$best getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  set name [string map {\\ "" [ _ ] _ . _} $inst_name]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 [format "%s clock on %s beside leaf %s (%.1f um away)" $inst_name [$net getName] \
    [$leaf_buffer getName] [expr { $best_distance / [$block getDbUnitsPerMicron] }]]
}
global_connect
detailed_placement

# Delay cells for hold repair. The platform bars them with every *xp* cell, for pin access at routing,
# but a buffer chain takes about twice the cells.
unset_dont_use [get_lib_cells */HB*]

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
