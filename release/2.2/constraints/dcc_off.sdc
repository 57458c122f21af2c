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
# VDD_DCC is off, so every clamp is closed at its enable flop. The flop keeps the polarity of
# clamp_open_q and has only an inverted output, so QN is high while the clamps are closed.
set_case_analysis 1 [get_pins u_sequencer.clamp_open_q*/QN]

source [file join [file dirname [info script]] ports.sdc]
