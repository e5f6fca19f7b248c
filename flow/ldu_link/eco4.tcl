# Fourth ECO round on the partition: the third round's routed database and its own extraction. It brings the
# earliest port registers of clk_core back inside the sign-off window around the mean clock arrival.
#
# Sign-off holds every register on a port path within 50 ps (5% of the period) of the clock's mean arrival
# at the registers, at every corner. In run R29 (the third round) the late framer entries were mended, and
# the window then failed on its early side: 52.4 ps at SS, u_slot_rx.u_crc32.valid_q and one more, with
# about 80 further port registers between 45 and 50 ps early, all on four leaves of the clk_core_regs tree
# (clkbuf_leaf_22, 23, 24 and 32, beside the lane receivers).
#
# Phase "select" (one session at SS, as sign-off measures): the mean is that of the clock's registers
# (macros aside), each register's arrival the mid-point of its early and late arrivals; port registers are
# the clk_core registers that a path from an input port (clocks aside) reaches or that start a path to an
# output port. A leaf buffer that drives a port register more than EARLY_PS before the mean gets a buffer
# stage below it, so that all its sinks move later together by about one buffer delay (ADDED_PS at SS is
# allowed for it), unless a port register on it would then end more than EARLY_PS after the mean. The
# selection goes to SELECTION.
# Phase "edit" (both corners): the stage goes in, placed at the leaf buffer, and a data input of a register
# on a changed leaf whose hold slack is under HOLD_NEED_PS (the stage's delay at FF plus a margin) gets a
# delay cell in front of it, beside the register, where its setup slack allows, unless its worst hold path
# starts on a chosen leaf as well. Only the leaf nets, the new
# nets and the delay cells' nets are routed again; the trunk nets above the leaves keep their wires.
# Environment: PHASE (select or edit), SELECTION, DATABASE, SPEF, FLOW_SDC, CONSTRAINTS, MACRO_LIBS, PLATFORM_DIR, and
# for edit ECO_OUTPUT, ECO_REPORT, ROUTING_LAYERS, CLOCK_LAYERS.

set EARLY_PS 42.0
set ADDED_PS 30.0
set HOLD_NEED_PS 23.0
set SETUP_KEEP_PS 100.0
set stage_cell BUFx12f_ASAP7_75t_L
set delay_cell HB2xp67_ASAP7_75t_R

set phase $::env(PHASE)
if { $phase == "select" } {
  set ::env(LIB_CORNER) SS
  source [file join [file dirname [file normalize [info script]]] .. read_libs.tcl]
} else {
  define_corners slow fast
  set ::liberty_corners {slow SS fast FF}
  source [file join [file dirname [file normalize [info script]]] .. read_libs.tcl]
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
# The selection is made in the functional mode, whose case analysis (scan_en, test_mode, mbist_enable low)
# decides which registers lie on port paths, read in the order of the flow's timing reports
if { $phase == "select" } {
  read_sdc $::env(CONSTRAINTS)/func.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { $phase == "select" } {
  read_spef $::env(SPEF)
} else {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}
read_sdc $::env(FLOW_SDC)
if { $phase == "select" } {
  source [file join [file dirname [file normalize [info script]]] .. open_clock_gates.tcl]
}
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc sta_name { name } {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}
proc loc_um { inst } {
  global dbu
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

if { $phase == "select" } {
  # Registers of clk_core, macros aside, with the mid-point of their early and late arrivals
  set arrival {}
  foreach cell [all_registers -clock clk_core] {
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if { $early ne "" && $late ne "" } {
        dict set arrival [get_full_name $cell] [list $pin [expr { ($early + $late) / 2.0 }]]
      }
    }
  }
  set sum 0.0
  dict for {name entry} $arrival {
    set sum [expr { $sum + [lindex $entry 1] }]
  }
  set mean [expr { $sum / [dict size $arrival] }]

  # Port registers
  set inputs {}
  foreach port [all_inputs] {
    if { ![string match clk_* [get_full_name $port]] && [get_full_name $port] ne "tck" } {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 50000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if { ![$pin is_top_level_port] } {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 50000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if { ![$pin is_top_level_port] } {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # Leaves with an early port register
  set leaves {}
  set count 0
  set earliest 1e9
  set latest -1e9
  dict for {name entry} $arrival {
    if { ![dict exists $port_registers $name] } {
      continue
    }
    incr count
    lassign $entry pin time
    set offset [expr { $time - $mean }]
    if { $offset < $earliest } {
      set earliest $offset
      set earliest_name $name
    }
    if { $offset > $latest } {
      set latest $offset
      set latest_name $name
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if { ![string match clkbuf_leaf_* $leaf] } {
      continue
    }
    if { ![dict exists $leaves $leaf] } {
      dict set leaves $leaf [list 1e9 -1e9 0]
    }
    lassign [dict get $leaves $leaf] low high early
    dict set leaves $leaf [list [expr { min($low, $offset) }] [expr { max($high, $offset) }] \
      [expr { $early + ($offset < -$EARLY_PS) }]]
  }
  set out [open $::env(SELECTION) w]
  puts $out [format "# mean %.1f ps at SS over %d registers; %d port registers from %.1f ps (%s) to %+.1f ps (%s)" \
    $mean [dict size $arrival] $count $earliest $earliest_name $latest $latest_name]
  set chosen 0
  dict for {leaf span} $leaves {
    lassign $span low high early
    if { $early == 0 } {
      continue
    }
    if { $high + $ADDED_PS > $EARLY_PS } {
      puts $out [format "# %s kept: %d port registers early (down to %.1f ps), but its latest at %+.1f ps" $leaf $early $low $high]
      continue
    }
    puts $out [format "%s %d %.1f %.1f" $leaf $early $low $high]
    incr chosen
  }
  close $out
  puts "eco4: $chosen leaves chosen"
  exit 0
}

# ---------------------------------------------------------------- edit
source [file join [file dirname [file normalize [info script]]] .. eco_route.tcl]
set summary {}
proc note { line } {
  global summary
  puts "eco4: $line"
  lappend summary $line
}
set selection [open $::env(SELECTION)]
set chosen {}
foreach line [split [read $selection] \n] {
  if { [regexp {^#\s*(.*)$} $line -> text] } {
    note $text
  } elseif { [regexp {^(\S+) (\d+) (\S+) (\S+)$} $line -> leaf early low high] } {
    lappend chosen [list $leaf $early $low $high]
  } elseif { $line ne "" } {
    error "eco4: unread line in the selection: $line"
  }
}
close $selection
note [format "before: setup WNS %.1f ps, hold WNS %.1f ps (both corners)" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]

set before [eco_snapshot $block]
remove_fillers
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
set_routing_layers -clock $::env(CLOCK_LAYERS) -signal $::env(ROUTING_LAYERS)
global_route -start_incremental

# Data inputs on the chosen leaves with little hold slack, read before any edit. A pin whose worst hold path
# starts at a register on a chosen leaf as well is left alone, since both ends move later together: on the
# first run of this round every scan input below the nine leaves got a delay cell (139), and the route
# beside the lane receivers ended with 37 violations.
set chosen_leaves {}
foreach entry $chosen {
  dict set chosen_leaves [string map {\\ {}} [lindex $entry 0]] 1
}
proc launched_on_chosen_leaf { pin } {
  global chosen_leaves
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 0
  }
  set start [get_property [lindex $paths 0] startpoint]
  if { [$start is_top_level_port] } {
    return 0
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
  if { [llength $clock_pins] != 1 } {
    return 0
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pins] -filter "direction == output"]
  return [expr { [llength $driver] == 1 && [dict exists $chosen_leaves [get_full_name [get_cells -of_objects $driver]]] }]
}
set hold_pins {}
set same_leaf_pins 0
foreach entry $chosen {
  set leaf [lindex $entry 0]
  set net [get_nets -of_objects [get_pins [sta_name $leaf]/Y]]
  foreach clock_pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_clock] || [regexp {/(SE|CLK)$} [get_full_name $pin]] } {
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if { $hold ne "" && $hold < $HOLD_NEED_PS } {
        if { [launched_on_chosen_leaf $pin] } {
          incr same_leaf_pins
        } else {
          lappend hold_pins [list $pin $hold $setup]
        }
      }
    }
  }
}

note "$same_leaf_pins data inputs under $HOLD_NEED_PS ps of hold slack left alone: their worst hold paths start on a chosen leaf too"
unset_dont_use [get_lib_cells */HB*]
set stages 0
set extra_nets {}
foreach entry $chosen {
  lassign $entry leaf early low high
  set inst [$block findInst $leaf]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $leaf]]
  }
  set net [get_nets -of_objects [get_pins [sta_name $leaf]/Y]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set leaf_net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $stage_cell -load_pins $loads \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco4_clkbuf_$stages -net_name eco4_clknet_$stages
  # insert_buffer may add a number to the names it is given, so the new net is read from a load
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  dict set extra_nets [$leaf_net getName] $leaf_net
  note [format "%s: a %s stage below it for its %d sinks (%d port registers early, down to %.1f ps; latest %+.1f ps)" \
    $leaf $stage_cell [llength $loads] $early $low $high]
  incr stages
}
set delay_cells 0
foreach entry $hold_pins {
  lassign $entry pin hold setup
  if { $setup eq "" || $setup < $SETUP_KEEP_PS } {
    note [format "%s: hold %.1f ps, setup %s ps, no delay cell (setup too short)" [get_full_name $pin] $hold $setup]
    continue
  }
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco4_hold_$delay_cells -net_name eco4_hold_net_$delay_cells
  note [format "%s: hold %.1f ps, setup %.1f ps: a %s in front of it" [get_full_name $pin] $hold $setup $delay_cell]
  incr delay_cells
}
set_dont_use [get_lib_cells */HB*]

eco_legalize $block $before
set touched [eco_touched_nets $block $before $extra_nets]
set routing [eco_route $block $touched [file rootname $::env(ECO_REPORT)]_drc.rpt 0]
eco_fill

write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc

note "$stages clock stages below leaf buffers, $delay_cells delay cells, [dict size $touched] nets routed again ($routing detailed route)"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
