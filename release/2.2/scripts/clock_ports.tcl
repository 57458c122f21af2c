source [file join [file dirname [info script]] .. flow setup.tcl]

# LAYOUT AND CONSTRAINTS
# The clock tree stage is timed on placement estimates, the final layout on
# its extraction.
set corner $::env(CHECK_CORNER)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
open_stage $stage $corner
set ::clock_tree_built 1
if {$stage eq "final"} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_model
  estimate_parasitics -placement
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set clock [get_clocks clk]
set period [get_property $clock period]
set port_window [expr {max(0.05 * $period, 30.0)}]

# The release target is tighter than the limit at SS.
if {$corner eq "SS" && [info exists ::env(CHECK_TARGET)] && $::env(CHECK_TARGET) ne ""} {
  set port_window [expr {min($port_window, $::env(CHECK_TARGET))}]
}
set slew_limit 60.0

# SINKS
# Edge-triggered registers on the rising edge. Macros and clock gates are no
# sinks of the tree. Each latency is midway between early and late arrival.
set latency [dict create]
set slews {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts "FAIL clock pin [get_full_name $pin] has no arrival"
    exit 1
  }
  dict set latency [get_full_name $pin] [expr {($early + $late) / 2.0}]
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {[dict size $latency] == 0} {
  puts "FAIL no register clock pin found"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]

# PORT REGISTERS
proc clock_pin_of {pin} {
  set inst [$pin instance]
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

set port_pins [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] eq "clk"} {
    continue
  }
  foreach end [sta::find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      dict set port_pins [clock_pin_of $pin] [get_full_name $port]
    }
  }
}
foreach port [all_outputs] {
  foreach end [sta::find_timing_paths -path_delay max -to $port -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      dict set port_pins [get_full_name $start] [get_full_name $port]
    }
  }
}

# RESULT
set worst 0.0
set worst_pin ""
set counted 0
dict for {pin port} $port_pins {
  if {![dict exists $latency $pin]} {
    continue
  }
  incr counted
  set offset [expr {abs([dict get $latency $pin] - $mean)}]
  if {$offset > $worst} {
    set worst $offset
    set worst_pin "$pin ($port)"
  }
}
if {$counted == 0} {
  puts "FAIL no port register found"
  exit 1
}
set failed 0
puts [format "%s corner %s: %d clock pins, mean latency %.1f ps; %d port registers, worst %.1f ps from the mean at %s (window %.1f ps)" \
  $stage $corner [dict size $latency] $mean $counted $worst $worst_pin $port_window]
if {$worst > $port_window} {
  puts [format "FAIL port register %s is %.1f ps from the mean clock arrival, over %.1f ps" $worst_pin $worst $port_window]
  set failed 1
}
if {$corner eq "TT"} {
  lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew slew_pin
  puts [format "corner TT: clock slew at most %.1f ps at %s (limit %.1f ps)" $slew $slew_pin $slew_limit]
  if {$slew > $slew_limit} {
    puts [format "FAIL clock slew %.1f ps at %s, over %.1f ps" $slew $slew_pin $slew_limit]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS clock ports at $corner"
