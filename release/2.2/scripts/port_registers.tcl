source [file join [file dirname [info script]] .. flow setup.tcl]

# LAYOUT AND CONSTRAINTS
# A routed stage is timed on its SPEF, a placed one on placement estimates.
set corner $::env(CHECK_CORNER)
open_stage $::env(CHECK_STAGE) $corner
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_model
  estimate_parasitics -placement
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# SINKS
# The mean is taken as in the clock port check: rising-edge registers other
# than macros and clock gates, each midway between early and late arrival.
set latency [dict create]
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
    continue
  }
  dict set latency [get_full_name $pin] [list $early $late]
}
if {![dict size $latency]} {
  puts "FAIL no register clock pin with an arrival"
  exit 1
}
set sum 0.0
dict for {pin times} $latency {
  set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
set mean [expr {$sum / [dict size $latency]}]

# CLOCK PATH
# Leaf buffer, levels above it and the first clock gate on the way to the root.
set block [ord::get_db_block]
proc clock_path {pin_name} {
  global block
  lassign [split $pin_name /] inst_name
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  set net [$iterm getNet]
  set leaf ""
  set gate free
  set levels 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$leaf eq ""} {
      set leaf [$cell getName]
    }
    if {[string match ICG* $master]} {
      set gate [$cell getName]
      break
    }
    incr levels
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $leaf $levels $gate]
}

proc clock_pin_of {inst} {
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

proc value {number} {
  if {$number eq "" || abs($number) > 1e20} {
    return none
  }
  return [format %.2f $number]
}

# PORT PATHS
# One row for each port and register: the capture register of an input, the
# launch register of an output.
set out [open $::env(CHECK_OUT) w]
puts $out [join {port direction register clock_pin early late offset setup hold leaf levels gate} \t]
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
  set rows [dict create]
  foreach delay {max min} {
    foreach end [sta::find_timing_paths -path_delay $delay -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      dict set rows [get_full_name $pin] $delay [sta::time_sta_ui [$end slack]]
    }
  }
  dict for {pin slacks} $rows {
    set clock [clock_pin_of [[get_pins $pin] instance]]
    if {$clock eq "" || ![dict exists $latency $clock]} {
      set early ""; set late ""; set offset ""; set path {- 0 -}
    } else {
      lassign [dict get $latency $clock] early late
      set offset [expr {($early + $late) / 2.0 - $mean}]
      set path [clock_path $clock]
    }
    puts $out [join [list $port in $pin $clock [value $early] [value $late] [value $offset] \
      [value [expr {[dict exists $slacks max] ? [dict get $slacks max] : ""}]] \
      [value [expr {[dict exists $slacks min] ? [dict get $slacks min] : ""}]] {*}$path] \t]
  }
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  set rows [dict create]
  foreach delay {max min} {
    foreach end [sta::find_timing_paths -path_delay $delay -to [get_ports $port] -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port]} {
        continue
      }
      set name [clock_pin_of [$start instance]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $rows $name $delay] || $slack < [dict get $rows $name $delay]} {
        dict set rows $name $delay $slack
      }
    }
  }
  dict for {clock slacks} $rows {
    if {![dict exists $latency $clock]} {
      set early ""; set late ""; set offset ""; set path {- 0 -}
    } else {
      lassign [dict get $latency $clock] early late
      set offset [expr {($early + $late) / 2.0 - $mean}]
      set path [clock_path $clock]
    }
    puts $out [join [list $port out $clock $clock [value $early] [value $late] [value $offset] \
      [value [expr {[dict exists $slacks max] ? [dict get $slacks max] : ""}]] \
      [value [expr {[dict exists $slacks min] ? [dict get $slacks min] : ""}]] {*}$path] \t]
  }
}
close $out
puts [format "PORTS %s at %s: %d sinks, mean %.2f ps" $::env(CHECK_STAGE) $corner [dict size $latency] $mean]
