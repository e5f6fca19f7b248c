# ldu_link MBIST at full speed

# Scan is off while March C- runs
set_case_analysis 0 [get_ports scan_en]
# test_mode low, as in functional mode
set_case_analysis 0 [get_ports test_mode]
# mbist_enable high hands all six macros to the collar for the whole test
set_case_analysis 1 [get_ports mbist_enable]
