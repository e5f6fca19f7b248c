# Third ECO round on the top: the second round's routed database. It clocks the scan lockup latches that
# feed a partition's scan input earlier, where flat timing finds too little setup slack on them, and routes
# only the clock nets that it changed.
#
# A lockup latch (DLLx1, open while clk_core is low) launches at the falling edge into a partition's scan
# input, where the partition's own hold cells (three HB4xp67 on scan_in[3] in R30's partition) take most of
# the half cycle. The first round (flow/duddon_ldu/eco.tcl) moves such a latch's clock pin up its tree until
# the setup slack on the partition's timing view reaches 25 ps. That view is written at nominal delays,
# without the SDC's 5% derate on the partition's capture clock and on its path from the pin, and on the
# R30/R31 pair flat timing read these paths 26 to 31 ps worse than the top's session did: view +25.4 ps
# against flat -3.6 ps at scan_lockup_7_0, +27.9 against -3.1 at 23_2, +29.1 against 0.0 at 27_0, +28.4
# against +0.2 at 31_0, +41.3 against +14.7 at 11_2. So this round judges the latches by flat timing
# (flow/duddon_ldu/eco3_select.tcl, OpenSTA on the netlists and extractions of both levels) and applies
# its selection here.
#
# Hold: the latch closes at the rising edge, so an earlier clock only adds hold slack at its D pin, and into
# the partition its data is half a cycle early. Each clock net that takes a latch gets one more load pin.
#
# Phases (PHASE):
# - netlist: the database's netlist without physical-only cells and its extraction, for the selection
#   (environment: DATABASE, PLATFORM_DIR, MACRO_LIBS, NETLIST, SPEF)
# - edit: the selection's moves, the changed nets routed again, fill, and the fill stage of the flow variant
#   eco3, even when nothing moves (environment: DATABASE, PLATFORM_DIR, MACRO_LIBS, SELECTION, ECO_OUTPUT,
#   ECO_REPORT)

source [file join [file dirname [file normalize [info script]]] .. read_libs.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

if { $::env(PHASE) == "netlist" } {
  # Cells without a Liberty cell (fill, decaps, taps) stay out of the netlist, as in the flow's final report
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isBlock] && [sta::find_liberty_cell [$master getName]] == "NULL" } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "eco3: netlist without [llength $physical] physical-only masters, extraction written"
  exit
}
if { $::env(PHASE) != "edit" } {
  utl::error FLW 960 "eco3: PHASE must be netlist or edit, not $::env(PHASE)"
}

set summary {}
proc note { line } {
  puts "eco3: $line"
  lappend ::summary $line
}

# The selection: one line a latch, "latch net gain slack skew"
set moves {}
set file [open $::env(SELECTION)]
foreach line [split [read $file] \n] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { ![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> latch net gain slack skew] } {
    utl::error FLW 961 "eco3: unreadable selection line: $line"
  }
  lappend moves [list $latch $net $gain $slack $skew]
}
close $file

source [file join [file dirname [file normalize [info script]]] .. eco_route.tcl]
set before [eco_snapshot $block]
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -start_incremental

set rerouted {}
foreach move $moves {
  lassign $move latch name gain slack skew
  set inst [$block findInst $latch]
  set target [$block findNet $name]
  if { $inst == "NULL" || $target == "NULL" } {
    utl::error FLW 962 "eco3: no latch $latch or net $name in the database"
  }
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  dict set rerouted [$old getName] $old
  dict set rerouted [$target getName] $target
  $clock_pin disconnect
  $clock_pin connect $target
  note [format "%s clocked from %s (was %s), %.1f ps earlier: flat slack %.1f ps, skew across levels %.1f ps (estimates)" \
          $latch $name [$old getName] $gain $slack $skew]
}

set touched [eco_touched_nets $block $before $rerouted]
set routing [eco_route $block $touched [file rootname $::env(ECO_REPORT)]_drc.rpt]
eco_fill

write_db $::env(ECO_OUTPUT).odb

note "[llength $moves] scan lockup latches clocked earlier, [dict size $touched] nets routed again ($routing detailed route)"
set report [open $::env(ECO_REPORT) w]
puts $report [join $summary \n]
close $report
