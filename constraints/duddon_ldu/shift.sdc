# duddon_ldu scan shift, 100 MHz on both core and ring clocks

# scan_en high selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high takes the resets straight from their ports
set_case_analysis 1 [get_ports test_mode]
