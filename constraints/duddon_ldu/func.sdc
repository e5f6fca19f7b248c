# duddon_ldu functional mode

# Scan and scan test are off in normal operation
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]
# The MBIST controller's enable registers drive mbist_enable of every link. Traffic runs only while they
# are low, so the links' pins are held low here.
set_case_analysis 0 [get_pins g_link*u_link/mbist_enable]
