source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {IDLE_ODB IDLE_SPEF IDLE_VCD IDLE_FROM_PS IDLE_TO_PS IDLE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# LAYOUT AT TT
read_libraries TT
read_db $::env(IDLE_ODB)
read_spef $::env(IDLE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# IDLE ACTIVITY
# The window is the one that the idle testbench printed, in the dump's steps of 1 ps.
read_vcd -scope idle_tb/dut -nets -begin_time $::env(IDLE_FROM_PS) -end_time $::env(IDLE_TO_PS) $::env(IDLE_VCD)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

# An unannotated pin would take the default activity, so every pin must come from the dump.
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
  if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  }
  if {[regexp {^\s*[Uu]nannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  }
}
if {$unannotated < 0} {
  fail "no unannotated count in the annotation report"
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0 || $annotated < 0.95 * $pins} {
  fail "only $annotated of $pins pins have activity from the dump"
}

# POWER
with_output_to_variable groups { report_power -digits 6 }
set figures {}
foreach line [split $groups \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set figures $group $total
  }
}
if {![dict exists $figures Total] || ![dict exists $figures Macro]} {
  fail "no Total or Macro line in the power report"
}

# Each unit is the first part of its cells' names. Cells with no unit are the clock tree, the
# port buffers and the top's own registers.
set units {}
set cells {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {[string match u_clamp_* $unit]} {
    set unit u_clamp
  }
  dict incr cells $unit
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $total : $total}]
}

set macros {}
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    lappend macros [$inst getName]
  }
}
with_output_to_variable by_macro { report_power -instances [get_cells $macros] -digits 6 }

# Clock and access pins of each macro, as toggles a cycle and high share.
set period [expr {1e-9 * [get_property [get_clocks clk] period] / 1000.0}]
set macro_pins {}
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[regexp {/(clk|wclk|rclk|ce_in|wen_in|ren_in)$} [get_full_name $pin]]} {
      lassign [get_property $pin activity] rate duty
      lappend macro_pins [format "macro_pin %s %.4f %.4f" [get_full_name $pin] [expr {$rate * $period}] $duty]
    }
  }
}

set report [open $::env(IDLE_REPORT) w]
puts $report "idle power at TT of $::env(IDLE_ODB) with $::env(IDLE_SPEF)"
puts $report "window $::env(IDLE_FROM_PS) to $::env(IDLE_TO_PS) ps of $::env(IDLE_VCD)"
puts $report "annotated pins $annotated of $pins"
foreach group {Total Macro Sequential Clock Combinational} {
  puts $report [format "idle_%s_mw %.3f" [string tolower $group] [expr {1000.0 * [dict get $figures $group]}]]
}
foreach unit [lsort [dict keys $units]] {
  puts $report [format "unit %-12s %6d cells %8.3f mW" $unit [dict get $cells $unit] [expr {1000.0 * [dict get $units $unit]}]]
}
puts $report [join $macro_pins \n]
puts $report ""
puts $report $groups
puts $report $by_macro
close $report
puts [format "idle power %.3f mW, macros %.3f mW" [expr {1000.0 * [dict get $figures Total]}] [expr {1000.0 * [dict get $figures Macro]}]]
puts "SCRIPT FINISHED"
