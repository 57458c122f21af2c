set clock_period 10000
set export_budget 470
set write_budget 470
set west_budget 470
source [file join [file dirname [info script]] clock.sdc]

# CASE ANALYSIS
# Scan shift runs in test mode only, with every clock gate and clamp held open.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
