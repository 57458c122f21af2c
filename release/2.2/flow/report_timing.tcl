source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
open_stage $::env(FLOW_STAGE)
read_sdc $::env(SDC_FILE)
set_wire_model
estimate_parasitics -placement

set report $build_dir/reports/$::env(FLOW_STAGE)_$mode.rpt
file mkdir [file dirname $report]
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts [format "TIMING %s %s worst slack %.1f ps tns %.1f ps" $::env(FLOW_STAGE) $mode $worst $total]

set file [open $report w]
puts $file [format "mode %s stage %s worst slack %.1f ps tns %.1f ps" $mode $::env(FLOW_STAGE) $worst $total]
close $file
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# VT SHARE
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "CELLS %d RVT %d LVT %d SLVT %d (%.1f%%)" $cells [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
