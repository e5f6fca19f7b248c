# Setup repair after global placement and repair_design, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
