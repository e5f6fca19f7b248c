# Abstract LEF and slow-corner timing view of a placed partition for the top.
# The caller sets LDU_TIMING_VIEW = 1, so the SDC leaves clk_core without a driving cell.

source [file dirname [info script]]/read_libs.tcl
read_db $::env(DATABASE)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# write_timing_model folds source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT_DIR)/$::env(LEVEL)_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(LEVEL).lef
