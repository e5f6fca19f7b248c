# Timing of a placed level in one mode at SS, with placement parasitics and ideal clocks
# Environment: DATABASE, MODE, CONSTRAINTS (folder of the mode files and flow.sdc), MACRO_LIBS, OUT_DIR
# With TREE_BUILT set, the clocks are propagated through the tree; with SPEF set as well, the extracted
# parasitics are read. Both run at LIB_CORNER, and the reports take the suffix TIMING_TAG.

source [file dirname [info script]]/read_libs.tcl
read_db $::env(DATABASE)

# Mode variables as sign-off sets them: shift runs both clocks at 100 MHz
set mode $::env(MODE)
set sdc_mode $mode
if { $mode == "shift" } {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 5000
}
set tree_built [expr { [info exists ::env(TREE_BUILT)] || [info exists ::env(SPEF)] }]
if { $tree_built } {
  set ::clock_tree_built 1
}
if { $mode != "flow" } {
  read_sdc $::env(CONSTRAINTS)/$mode.sdc
}
# Parasitics before the SDC: its port budgets count from the register nearest the mean clock arrival,
# which it picks as it is read, and sign-off picks it with the extraction in place.
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  if { $tree_built } {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
read_sdc $::env(CONSTRAINTS)/flow.sdc
source [file dirname [info script]]/open_clock_gates.tcl
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

set tag [expr { [info exists ::env(TIMING_TAG)] ? "_$::env(TIMING_TAG)" : "" }]
file mkdir $::env(OUT_DIR)/timing
set report $::env(OUT_DIR)/timing/$mode$tag.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The timer works in seconds
set setup_wns [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold_wns [expr { [sta::worst_slack_cmd min] * 1e12 }]
set setup_tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
set violators [sta::endpoint_violation_count max]

set summary [open $::env(OUT_DIR)/timing/$mode$tag.txt w]
puts $summary [format "%-8s %9.1f %11.1f %8d %9.1f" $mode $setup_wns $setup_tns $violators $hold_wns]
close $summary

# Cells by threshold voltage, standard cells only
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set total [expr { [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] }]
set cells [open $::env(OUT_DIR)/timing/cells$tag.txt w]
puts $cells [format "standard cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%), area %.0f um2" $total \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
  [expr { 100.0 * [dict get $counts SLVT] / $total }] $cell_area]
close $cells
