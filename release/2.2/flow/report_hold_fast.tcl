source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]

# The final layout at FF alone, on sign-off's extraction. Repair times SS and
# FF in one session, where the register that port delays count from is picked
# for both corners at once. Here it is picked at FF, as sign-off picks it.
open_stage final FF
set ::clock_tree_built 1
set_wire_model
read_spef $build_dir/final_rc.spef
read_flow_constraints
if {[info exists ::env(HOLD_CASE)] && $::env(HOLD_CASE) ne ""} {
  source $::env(HOLD_CASE)
}
puts "HOLD port delays count from [get_full_name [lindex $::outside end]]"

# ENDPOINT CLASSES
# The timer's is_macro property is false on the SRAMs, so their master is
# asked instead.
proc endpoint_class {end} {
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    return outputs
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return "SRAM pins"
  }
  set from_port [[get_property $end startpoint] is_top_level_port]
  switch [get_property $pin lib_pin_name] {
    D {return [expr {$from_port ? "port to D" : "register to D"}]}
    SI {return [expr {$from_port ? "scan input to SI" : "register to SI"}]}
    SE {return "scan enable"}
    ENA {return "gate enables"}
  }
  return other
}

# WORST BY CLASS
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$build_dir/reports/final_fast"}]
file mkdir [file dirname $report]
set list [open $report.tsv w]
set worst [dict create]
set count [dict create]
set endpoints 0
set failing {}
foreach side {min max} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set class [endpoint_class $end]
    set slack [sta::time_sta_ui [$end slack]]
    set name [get_full_name [$end pin]]
    dict incr count $side,$class
    if {![dict exists $worst $side,$class] || $slack < [lindex [dict get $worst $side,$class] 0]} {
      dict set worst $side,$class [list $slack $name]
    }
    if {$side eq "min"} {
      puts $list [format "%s\t%.3f\t%s\t%s" $class $slack $name [get_full_name [get_property $end startpoint]]]
      incr endpoints
      if {$slack < 0} {
        lappend failing [list $slack $name $class]
      }
    }
  }
}
close $list

set file [open $report.rpt w]
puts $file [format "%-18s %9s %9s %10s  %s" class endpoints hold_ps setup_ps "worst hold endpoint"]
foreach class {{register to D} {register to SI} {port to D} {scan input to SI} {SRAM pins} {gate enables} {scan enable}
  outputs other} {
  if {![dict exists $worst min,$class]} {
    continue
  }
  lassign [dict get $worst min,$class] hold endpoint
  set setup -
  if {[dict exists $worst max,$class]} {
    set setup [format %.2f [lindex [dict get $worst max,$class] 0]]
  }
  set line [format "%-18s %9d %9.2f %10s  %s" $class [dict get $count min,$class] $hold $setup $endpoint]
  puts $file $line
  puts "HOLD $line"
}
puts $file [format "\nworst hold %.2f ps, worst setup %.2f ps at FF" [sta::worst_slack -min] [sta::worst_slack -max]]
close $file

# CHECK
# Every endpoint must meet hold at FF with the flow's own uncertainty, and
# the four classes that hold repair serves must have been timed.
foreach class {{register to D} {register to SI} {port to D} {SRAM pins}} {
  if {![dict exists $count min,$class]} {
    puts "FAIL no endpoint of class $class was timed"
    exit 1
  }
}
if {[llength $failing]} {
  lassign [lindex [lsort -real -index 0 $failing] 0] slack endpoint class
  puts [format "FAIL hold at FF: worst %.2f ps at %s (%s), %d of %d endpoints below 0" $slack $endpoint $class \
    [llength $failing] $endpoints]
  exit 1
}
puts [format "PASS hold at FF: worst %.2f ps, setup %.2f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
