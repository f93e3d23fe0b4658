# rof_top functional mode

# Test controls
# Functional operation holds scan shift and test mode off. Read after rof_top.sdc.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
