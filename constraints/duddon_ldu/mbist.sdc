# duddon_ldu MBIST at full speed

# Scan is off while March C- runs
set_case_analysis 0 [get_ports scan_en]
# test_mode low, as in functional mode
set_case_analysis 0 [get_ports test_mode]
# The MBIST controller's enable registers drive mbist_enable of every link, and they stay high for the
# whole test, so the links' pins are held high and every collar owns its macros.
set_case_analysis 1 [get_pins g_link*u_link/mbist_enable]
