# ldu_link functional mode

# Scan and scan test are off in normal operation
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets the collar pass the traffic enables to the macros
set_case_analysis 0 [get_ports test_mode]
# The collars give the macros to the traffic logic while mbist_enable is low
set_case_analysis 0 [get_ports mbist_enable]
