# Third ECO round on the partition: the second round's routed database (after its slew passes) and its own
# extraction. It mends two things that the earlier rounds can leave behind, and routes only what it changed.
#
# - Clock: the first round hangs a register whose clock pin is slow (far from its leaf buffer) on a buffer of
#   its own beside it. That buffer adds a level, about 60 ps at SS, and in run R27 two transmit framer
#   entries (g_entry[3].entry[218], g_entry[0].entry[208]) then ran 101 and 82 ps after the port registers'
#   mean at sign-off, against 50. Where its register runs more than LATE_PS after the mean of the clk_core
#   registers, the buffer comes out, and the register moves beside the nearest leaf buffer of the same
#   tree (below the same clock gate) that lies within LEAF_REACH_UM and arrives at most LEAF_WINDOW_PS
#   after the mean, and hangs on it. Only leaf nets are routed again: feeding the buffer from the trunk
#   net above the leaves instead (this round's first form) routed that trunk net again, and on R27's
#   database the other leaves of g_entry[0] then arrived 12 to 24 ps later at FF and four hold paths into
#   them missed by up to 15.3 ps.
# - Input ports: the second round's hold buffers on a port net can legalize far from the path in the
#   crowded channel beside the frame banks, and its slew passes then add repeaters between them; in R27
#   fab_tx_data[235] ran through two hold buffers and two repeaters over about 185 um and missed setup at
#   SS by 7.5 ps, while fab_tx_data[234] and [247] missed hold at FF by 2.9 and 5.5 ps. A port whose paths
#   miss setup loses the buffers and delay cells between it and the flow's input buffer (input*), and a
#   port whose paths miss hold, after that, gets delay cells in front of its input buffer, placed beside
#   it, one at a time until its hold slack is predicted to be at least HOLD_TARGET_PS, as long as setup
#   keeps SETUP_FLOOR_PS.
#
# Predictions: the extraction gives the slacks before the edits; the edits' effect is the difference of
# two placement estimates (before and after), added to them. Clock arrivals are not predicted so: on R27's
# routed database the estimate put the clock pin of g_entry[3].entry[218] at 308.6 ps at SS, against
# 454.3 ps extracted, since the routed leaf and trunk wires there are slow (30 ps and a 97 ps slew over
# 25 um). The stage's timing after the route is the final report's, on a new extraction.
# Environment: DATABASE, SPEF, FLOW_SDC, MACRO_LIBS, PLATFORM_DIR, ECO_OUTPUT, ECO_REPORT, ROUTING_LAYERS,
# CLOCK_LAYERS; ECO_JUDGE_ONLY=1 stops after the predictions and writes nothing.

define_corners slow fast
set ::liberty_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] .. read_libs.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set LATE_PS 35.0
set LEAF_WINDOW_PS 30.0
set LEAF_REACH_UM 30.0
set SETUP_MARGIN_PS 5.0
set HOLD_MARGIN_PS 8.0
set HOLD_TARGET_PS 12.0
set SETUP_FLOOR_PS 30.0
set MAX_DELAY_CELLS 3
set delay_cell HB3xp67_ASAP7_75t_R

set summary {}
proc note { line } {
  global summary
  puts "eco3: $line"
  lappend summary $line
}
# The timer reports in the Liberty's unit, ps
proc ps { value } { return $value }
proc loc_um { inst } {
  global dbu
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
proc sta_pin { inst_name pin_name } {
  return [get_pins -quiet "[string map {[ \\[ ] \\] \\ {}} $inst_name]/$pin_name"]
}
proc overall { label } {
  return [format "%-10s setup WNS %7.1f TNS %8.1f  hold WNS %6.1f TNS %7.1f (ps, both corners)" $label \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e12 }]]
}

note [overall extracted]

# ---------------------------------------------------------------- selection, on the extraction
set registers [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock"]
set arrivals {}
foreach pin $registers {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

# Round-one clock buffers with a late register
set late_buffers {}
foreach inst [$block getInsts] {
  if { ![string match eco_clkbuf_* [$inst getName]] } {
    continue
  }
  set latest -1e9
  foreach pin [get_pins -of_objects [get_nets -of_objects [sta_pin [$inst getName] Y]]] {
    if { [get_property $pin direction] == "input" } {
      set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
    }
  }
  if { $latest - $mean_arrival > $LATE_PS } {
    dict set late_buffers [$inst getName] $latest
  }
}

# Input ports whose paths miss, with their worst slacks
proc port_slacks { ports } {
  set result {}
  foreach port $ports {
    set setup 1e9
    set hold 1e9
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 64 -endpoint_path_count 1] {
      set setup [expr { min($setup, [ps [get_property $path slack]]) }]
    }
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 64 -endpoint_path_count 1] {
      set hold [expr { min($hold, [ps [get_property $path slack]]) }]
    }
    dict set result $port [list $setup $hold]
  }
  return $result
}
# (a list of path ends lives only until the next search, so each is read at once)
set missing_ports {}
foreach {kind margin} [list max $SETUP_MARGIN_PS min $HOLD_MARGIN_PS] {
  foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if { [$start is_top_level_port] } {
      dict set missing_ports [get_full_name $start] 1
    }
  }
}
set ports [lsort [dict keys $missing_ports]]
set extracted [port_slacks $ports]

# Endpoints near their limits anywhere, to see what the edits do to them
set watch_max {}
foreach path [find_timing_paths -path_delay max -slack_max 150 -group_path_count 3000 -endpoint_path_count 1] {
  dict set watch_max [get_property $path endpoint] [ps [get_property $path slack]]
}
set watch_min {}
foreach path [find_timing_paths -path_delay min -slack_max 150 -group_path_count 3000 -endpoint_path_count 1] {
  dict set watch_min [get_property $path endpoint] [ps [get_property $path slack]]
}
# Endpoints are kept as the timer's pin objects, which outlive the searches
proc endpoint_slack { pin kind } {
  return [ps [get_property $pin slack_$kind]]
}
# Output arrivals of the clock buffers, on the extraction
set clock_driver_arrivals {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    dict set clock_driver_arrivals [$inst getName] [get_property [sta_pin [$inst getName] Y] arrival_max_rise]
  }
}

# ---------------------------------------------------------------- estimates before the edits
# Clock wires as the flow's tree stage estimates them (M5), not the platform's 51 ohm/um
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated_before [port_slacks $ports]
set watch_max_before {}
dict for {name slack} $watch_max { dict set watch_max_before $name [endpoint_slack $name max] }
set watch_min_before {}
dict for {name slack} $watch_min { dict set watch_min_before $name [endpoint_slack $name min] }
source [file join [file dirname [file normalize [info script]]] .. eco_route.tcl]
set before [eco_snapshot $block]
set judge_only [expr { [info exists ::env(ECO_JUDGE_ONLY)] && $::env(ECO_JUDGE_ONLY) == 1 }]
if { !$judge_only } {
  remove_fillers
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  set_routing_layers -clock $::env(CLOCK_LAYERS) -signal $::env(ROUTING_LAYERS)
  global_route -start_incremental
}
set extra_nets {}

# ---------------------------------------------------------------- clock edits
# The net above a clock buffer where its tree starts: the first whose driver is not a buffer
proc clock_root_net { inst } {
  set net [[$inst findITerm A] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set clock_moves 0
set moved_registers {}
dict for {name latest} $late_buffers {
  set buffer [$block findInst $name]
  set leaf_net [[$buffer findITerm A] getNet]
  set root [clock_root_net [[$leaf_net getFirstOutput] getInst]]
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set xs 0.0
  set ys 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr { $xs + $x }]
    set ys [expr { $ys + $y }]
  }
  set lx [expr { $xs / [llength $loads] }]
  set ly [expr { $ys / [llength $loads] }]
  set best ""
  set best_distance $LEAF_REACH_UM
  foreach leaf [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$leaf getName]] || [[$leaf findITerm Y] getNet] == "NULL" } {
      continue
    }
    if { [clock_root_net $leaf] != $root
         || [dict get $clock_driver_arrivals [$leaf getName]] - $mean_arrival > $LEAF_WINDOW_PS } {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr { (abs($x - $lx) + abs($y - $ly)) / double($dbu) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    note [format "%s kept: no leaf of its tree within %.0f um arrives within %.0f ps of the mean (register at %.1f ps, mean %.1f ps)" \
      $name $LEAF_REACH_UM $LEAF_WINDOW_PS $latest $mean_arrival]
    continue
  }
  set new_net [[$best findITerm Y] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  lassign [$best getLocation] bx by
  set names {}
  foreach iterm $loads {
    set register [$iterm getInst]
    $iterm disconnect
    $iterm connect $new_net
    # beside the leaf buffer; legalization finds the nearest free sites. eco_legalize holds every cell of
    # the snapshot whose master is unchanged, so the register leaves the snapshot and is legalized (and its
    # nets routed again) like a new cell.
    $register setLocation $bx $by
    dict unset before [$register getName]
    lappend moved_registers [list $register $best]
    lappend names [$register getName]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  dict set extra_nets [$leaf_net getName] $leaf_net
  dict set extra_nets [$new_net getName] $new_net
  note [format "%s taken out (register at %.1f ps, mean %.1f ps): %s moved %.1f um to %s (output %.1f ps) and hung on it" \
    $name $latest $mean_arrival [join $names ", "] $best_distance [$best getName] \
    [dict get $clock_driver_arrivals [$best getName]]]
  incr clock_moves
}

# ---------------------------------------------------------------- input port chains
# The cells between a port and the flow's input buffer, when each has one load and is a buffer or delay cell
proc port_chain { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set chain {}
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return [list {} ""]
    }
    set inst [[lindex $loads 0] getInst]
    if { [string match input* [$inst getName]] } {
      return [list $chain $inst]
    }
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return [list {} ""]
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
}
set chains_removed 0
set cells_removed 0
foreach port $ports {
  lassign [dict get $extracted $port] setup hold
  if { $setup >= $SETUP_MARGIN_PS } {
    continue
  }
  lassign [port_chain $port] chain input_buffer
  if { $input_buffer == "" || $chain == {} } {
    note [format "%s misses setup (%.1f ps) with no buffer chain in front of its input buffer: left as it is" $port $setup]
    continue
  }
  set port_net [[$block findBTerm $port] getNet]
  set names {}
  foreach inst $chain {
    lappend names "[$inst getName] [loc_um $inst]"
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if { $out_net != $port_net && [llength [$out_net getITerms]] <= 1 } {
      foreach iterm [$out_net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $out_net
    }
  }
  [$input_buffer findITerm A] connect $port_net
  dict set extra_nets [$port_net getName] $port_net
  note [format "%s misses setup (%.1f ps): %d cells taken out in front of %s %s: %s" $port $setup [llength $chain] \
    [$input_buffer getName] [loc_um $input_buffer] [join $names ", "]]
  incr chains_removed
  incr cells_removed [llength $chain]
}

# Predicted slacks of the ports: extraction plus the change of the estimate
proc predicted { port } {
  global extracted estimated_before
  lassign [dict get $extracted $port] s0 h0
  lassign [dict get $estimated_before $port] se0 he0
  lassign [dict get [port_slacks [list $port]] $port] se1 he1
  return [list [expr { $s0 + $se1 - $se0 }] [expr { $h0 + $he1 - $he0 }]]
}
estimate_parasitics -placement

unset_dont_use [get_lib_cells */HB*]
set delay_cells 0
foreach port $ports {
  lassign [predicted $port] setup hold
  if { $hold >= $HOLD_TARGET_PS } {
    continue
  }
  lassign [port_chain $port] chain input_buffer
  if { $input_buffer == "" } {
    note [format "%s is predicted to miss hold (%.1f ps) and drives no input buffer directly: left as it is" $port $hold]
    continue
  }
  set added {}
  set load [$input_buffer findITerm A]
  while { $hold < $HOLD_TARGET_PS && [llength $added] < $MAX_DELAY_CELLS } {
    lassign [$input_buffer getLocation] x y
    set name eco3_hold_$delay_cells
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin [$input_buffer getName] A]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $name -net_name eco3_hold_net_$delay_cells
    estimate_parasitics -placement
    lassign [predicted $port] new_setup new_hold
    if { $new_setup < $SETUP_FLOOR_PS } {
      # the last cell costs too much setup: it comes out again
      set inst [$block findInst $name]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if { [$iterm getInst] != $inst } {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      estimate_parasitics -placement
      break
    }
    lappend added $name
    incr delay_cells
    set setup $new_setup
    set hold $new_hold
  }
  set port_net [[$block findBTerm $port] getNet]
  dict set extra_nets [$port_net getName] $port_net
  note [format "%s: %d %s in front of %s %s, predicted setup %.1f ps, hold %.1f ps" $port [llength $added] \
    $delay_cell [$input_buffer getName] [loc_um $input_buffer] $setup $hold]
}
set_dont_use [get_lib_cells */HB*]

# ---------------------------------------------------------------- predictions
foreach port $ports {
  lassign [dict get $extracted $port] s0 h0
  lassign [predicted $port] s1 h1
  note [format "port %-18s setup %7.1f -> %7.1f  hold %6.1f -> %6.1f (ps, extracted -> predicted)" $port $s0 $s1 $h0 $h1]
}
foreach {kind watch base} [list max $watch_max $watch_max_before min $watch_min $watch_min_before] {
  set worst 1e9
  set worst_name ""
  dict for {name slack} $watch {
    set value [expr { $slack + [endpoint_slack $name $kind] - [dict get $base $name] }]
    if { $value < $worst } {
      set worst $value
      set worst_name [get_full_name $name]
    }
  }
  note [format "endpoints within 150 ps of their %s limit before the edits (%d): worst predicted %.1f ps at %s (estimate)" \
    [dict get {max setup min hold} $kind] [dict size $watch] $worst $worst_name]
}
if { $judge_only } {
  puts [join $summary \n]
  exit 0
}

# ---------------------------------------------------------------- legalization, route, fill
eco_legalize $block $before
foreach pair $moved_registers {
  lassign $pair register leaf
  lassign [$register getLocation] x y
  lassign [$leaf getLocation] lx ly
  note [format "%s legalized at %s, %.1f um from %s" [$register getName] [loc_um $register] \
    [expr { (abs($x - $lx) + abs($y - $ly)) / double($dbu) }] [$leaf getName]]
}
set touched [eco_touched_nets $block $before $extra_nets]
set routing [eco_route $block $touched [file rootname $::env(ECO_REPORT)]_drc.rpt 0]
eco_fill

write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc

note "$clock_moves clock buffers taken out with their registers moved, $chains_removed port chains taken out ($cells_removed cells), $delay_cells delay cells, [dict size $touched] nets routed again ($routing detailed route)"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
