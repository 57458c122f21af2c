source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(FLOW_STAGE) TT
read_sdc $::env(SDC_FUNC)
set_wire_model
estimate_parasitics -placement
set block [ord::get_db_block]
set report_dir $build_dir/ir
file mkdir $report_dir

# ACTIVITY
# Until the workload gives activity, every pin is taken to toggle 0.2 times a
# cycle, an estimate for a fill at full export rate in which the pixel data
# of every stage changes each cycle. The macros draw the specification's
# estimates for full rate.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set limits [open $::env(LIMITS_FILE)]
set macro_power [dict create]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_power $master [expr {$milliwatts / 1000.0}]
  }
  regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit
}
close $limits
set macros_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macros_total [expr {$macros_total + [dict get $macro_power $master]}]
  }
}

# Before the tree, the clock gates drive all their flops from one spot, and
# their switching power lands on one rail node as a false hot spot. They are
# held to the power of an ordinary cell here; the tree will spread that power
# over the region it clocks.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1e-5
  }
}
report_power > $report_dir/power.rpt

# SOURCES
# Each bump is a 16 um square pad that feeds the M9 straps of its own net
# where they cross it.
set supply 0.7                          ;# typical corner
foreach net {VDD VDD_DCC VSS} {
  set file [open $report_dir/$net.vsrc w]
  foreach site [bump_sites] {
    lassign $site x y site_net
    if {$site_net eq $net} {
      puts $file "$x, $y, 16, [expr {$net eq "VSS" ? 0.0 : $supply}]"
    }
  }
  close $file
}

# DROP
set summary [open $report_dir/summary.rpt w]
puts $summary [format "%-8s %8s %8s %8s" net worst_mv drop_pct limit_pct]
foreach net {VDD VDD_DCC VSS} {
  analyze_power_grid -net $net -vsrc $report_dir/$net.vsrc \
    -voltage_file $report_dir/$net.voltage.csv -error_file $report_dir/$net.errors
  set file [open $report_dir/$net.voltage.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  set line [format "%-8s %8.2f %8.2f %8.2f" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $limit]
  puts $summary $line
  puts "IR $line"
}
close $summary
puts [format "IR macros %.1f mW at the specification's estimates" [expr {1000 * $macros_total}]]
