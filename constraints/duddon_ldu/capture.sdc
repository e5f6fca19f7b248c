# duddon_ldu at-speed scan capture

# scan_en low captures the functional inputs at full speed
set_case_analysis 0 [get_ports scan_en]
# test_mode high takes the resets straight from their ports, as in shift
set_case_analysis 1 [get_ports test_mode]
