set clock_period 943
set export_budget 613
set write_budget 425
set west_budget 470
source [file join [file dirname [info script]] clock.sdc]

# No case analysis: test_mode and scan_en stay free during layout, so that repair sees the
# functional and the scan shift paths at once and fixes hold on both. Sign-off then holds
# them per mode.

source [file join [file dirname [info script]] ports.sdc]
