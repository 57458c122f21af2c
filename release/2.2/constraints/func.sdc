set clock_period 943
set export_budget 613
set write_budget 425
set west_budget 470
source [file join [file dirname [info script]] clock.sdc]

# CASE ANALYSIS
# Functional mode: scan and test muxes held off, clock gates and clamps under their own enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
