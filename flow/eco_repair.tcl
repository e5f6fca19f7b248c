# Second ECO round on the first round's routed database and its own extraction. The first round changed
# clock nets whose old extraction it kept, so its hold figures were estimates; this round repairs what the
# extraction shows (hold, setup, slew), with no clock edits, and routes the changes incrementally.
# Environment: DATABASE, SPEF, FLOW_SDC, MACRO_LIBS (or MACRO_LIBS_SLOW and MACRO_LIBS_FAST), PLATFORM_DIR,
# ECO_OUTPUT, ECO_REPORT, ROUTING_LAYERS (signal, e.g. M2-M6), CLOCK_LAYERS

# Libraries at both corners
define_corners slow fast
set ::liberty_corners {slow SS fast FF}
source [file join [file dirname [file normalize [info script]]] read_libs.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
# Parasitics before the SDC: its port budgets count from the register nearest the mean clock arrival,
# which it picks as it is read, and sign-off picks it with the extraction in place.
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
report_checks -path_delay min -group_path_count 10 -digits 1
report_check_types -max_slew -max_capacitance -violators

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
set before [eco_snapshot $block]

remove_fillers
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
set_routing_layers -clock $::env(CLOCK_LAYERS) -signal $::env(ROUTING_LAYERS)
global_route -start_incremental

# Output ports that a cell other than a buffer drives (a scan chain's last lockup latch): a buffer beside
# the pin, so that the port's load is off the latch
set port_buffers 0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set inner [odb::dbNet_create $block eco_port_net_$port_buffers]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block $buffer_master eco_port_buf_$port_buffers]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers output port buffers"

# Slew first, then setup, then hold with delay cells allowed
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8 -verbose
set_dont_use [get_lib_cells */HB*]
lappend summary "[eco_summary repaired] (new nets without parasitics)"

eco_legalize $block $before
set touched [eco_touched_nets $block $before {}]
set routing [eco_route $block $touched [file rootname $::env(ECO_REPORT)]_drc.rpt]
eco_fill

write_db $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc

lappend summary "$port_buffers output port buffers, [dict size $touched] nets routed again ($routing detailed route)"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
