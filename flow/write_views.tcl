# Abstract LEF and timing view of a partition at one corner (LIB_CORNER), one session a corner,
# because with several corners loaded every view gets the slow clock-to-output.
# The caller sets LDU_TIMING_VIEW = 1, so the SDC leaves clk_core without a driving cell.
# With SPEF set, the database is routed: its tree is propagated and its parasitics are read.

source [file dirname [info script]]/read_libs.tcl
read_db $::env(DATABASE)
set routed [info exists ::env(SPEF)]
if { $routed } {
  set ::clock_tree_built 1
}
# Parasitics before the SDC: its port budgets count from the register nearest the mean clock arrival,
# which it picks as it is read, and sign-off picks it with the extraction in place.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)
if { $routed } {
  set_propagated_clock [all_clocks]
}

# write_timing_model folds source latency into the arcs
set_clock_latency -source 0 [all_clocks]
set corner [string tolower $lib_corner]
write_timing_model -library_name $::env(LEVEL)_$corner $::env(OUT_DIR)/$::env(LEVEL)_$corner.lib
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(LEVEL).lef
}
