# ldu_link scan shift, 100 MHz on both clocks

# scan_en high selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high keeps the macros' enables low while the chains shift
set_case_analysis 1 [get_ports test_mode]
