source [file join [file dirname [info script]] setup.tcl]

# One file per mode and corner. The constraints count port delays from the
# register nearest the mean clock arrival, which may sit behind a clock gate
# that the chip can hold off, so each file moves them to a PD_TOP register on
# an ungated branch of the tree and offsets every delay by the arrival of
# that register against the first one at this corner.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
open_stage final $corner
set ::clock_tree_built 1
read_spef $handoff_dir/${top}_$corner.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dcc_group [$block findGroup $region_name]
set prefix [dcc_prefix]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [get_property $inst ref_name]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [get_property $inst ref_name]]
}

proc loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc output_net {inst} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# CONSTRAINTS AS READ
file mkdir $handoff_dir/sdc
set path $handoff_dir/sdc/${mode}_$corner.sdc
write_sdc -digits 4 $path.raw
set file [open $path.raw]
set text [read $file]
close $file
file delete $path.raw
set mean_pins [lsort -unique [regexp -all -inline -line {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
if {[llength $mean_pins] != 1} {
  error "expected one reference pin in constraints/$mode.sdc, found [llength $mean_pins]"
}
regexp {\{([^\}]*)\}} [lindex $mean_pins 0] -> mean_pin

# SINKS
# As the mean is taken: rising-edge registers, macros and clock gates aside,
# each midway between early and late arrival.
set sinks [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro] || [is_clock_gate $inst]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e20} {
    dict set sinks [get_full_name $pin] [list $pin $early $late]
  }
}
if {![dict exists $sinks $mean_pin]} {
  error "reference pin $mean_pin of the constraints is no register clock pin with an arrival"
}
set total 0.0
dict for {name sink} $sinks {
  lassign $sink pin early late
  set total [expr {$total + ($early + $late) / 2.0}]
}
set mean [expr {$total / [dict size $sinks]}]

# CLOCK PATHS
# Nets from the clock port to a register clock pin, through buffers and
# clock gates alike.
proc clock_nets {pin} {
  set nets {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set nets [linsert $nets 0 $net]
    set source [driver $net]
    if {$source eq ""} {
      return $nets
    }
    set pin ""
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      error "no clock input on [get_full_name [$source instance]] in a clock path"
    }
  }
}

set mean_path [clock_nets [lindex [dict get $sinks $mean_pin] 0]]
set depth [dict create]
foreach net $mean_path {
  dict set depth [get_full_name $net] [dict size $depth]
}

# UNGATED BRANCHES
# Clock pins reached from the clock port through buffers and inverters only,
# each with the last net that its path shares with the mean register's.
set ungated [dict create]
set waiting {}
foreach net [get_nets -of_objects [get_ports clk]] {
  lappend waiting [list $net 0]
}
while {[llength $waiting]} {
  lassign [lindex $waiting 0] net shared
  set waiting [lrange $waiting 1 end]
  if {[dict exists $depth [get_full_name $net]]} {
    set shared [dict get $depth [get_full_name $net]]
  }
  foreach pin [loads $net] {
    set inst [$pin instance]
    if {[is_buffer $inst]} {
      foreach next [output_net $inst] {
        lappend waiting [list $next $shared]
      }
    } else {
      dict set ungated [get_full_name $pin] $shared
    }
  }
}

# REFERENCE REGISTER
# The PD_TOP register on an ungated branch that shares the most clock path
# with the mean register, and of those the one nearest the mean. An output
# path earns common path credit against the reference, so every launch
# register off the mean register's own gated branch keeps the credit that
# the constraints give it. No mode changes the tree, so the same register
# wins in every mode.
set ranked {}
dict for {name sink} $sinks {
  lassign $sink pin early late
  set inst [get_full_name [$pin instance]]
  if {![dict exists $ungated $name] || [string first $prefix $inst] == 0
      || [[$block findInst $inst] getGroup] eq $dcc_group} {
    continue
  }
  lappend ranked [list [dict get $ungated $name] [expr {abs(($early + $late) / 2.0 - $mean)}] $name]
}
if {![llength $ranked]} {
  error "no PD_TOP register on an ungated clock branch has a clock arrival in $mode at $corner"
}
set ranked [lsort -integer -decreasing -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]]
lassign [lindex $ranked 0] shared gap reference
lassign [dict get $sinks $reference] reference_object reference_early reference_late
lassign [dict get $sinks $mean_pin] mean_object mean_early mean_late
puts [format "reference %s: %d of the %d clock nets of %s, %.3f ps from the mean of %.3f ps over %d sinks" \
  $reference [expr {$shared + 1}] [llength $mean_path] $mean_pin $gap $mean [dict size $sinks]]

# COMMON PATH CREDIT
# An output path earns the late less the early arrival at the last clock
# pin that its launch register shares with the reference. A launch register
# on the mean register's own branch shares more with the mean register than
# with the new reference, so its port's output delays take up the difference.
# The credit against the mean register must equal the timer's own.
proc credit {launch reference} {
  set shared 0
  while {$shared < [llength $launch] && $shared < [llength $reference]
         && [lindex $launch $shared] eq [lindex $reference $shared]} {
    incr shared
  }
  set source [driver [lindex $launch [expr {$shared - 1}]]]
  if {$source eq ""} {
    return 0.0
  }
  return [expr {[get_property $source arrival_max_rise] - [get_property $source arrival_min_rise]}]
}

set reference_path [clock_nets $reference_object]
set corrections [dict create]
foreach port [all_outputs] {
  foreach side {max min} {
    set end [lindex [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
      continue
    }
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set launch [clock_nets $start]
    set mean_credit [credit $launch $mean_path]
    set timer_credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
    if {abs($mean_credit - $timer_credit) > 0.01} {
      error [format "common path credit of %s to %s is %.3f ps, the timer's %.3f ps" \
        [get_full_name $start] [get_full_name $port] $mean_credit $timer_credit]
    }
    set lost [expr {$mean_credit - [credit $launch $reference_path]}]
    if {abs($lost) > 0.00005} {
      dict set corrections [get_full_name $port] $side $lost
    }
  }
}
puts "credit: [dict size $corrections] output ports corrected for common path credit"

# TEST PORT CONSTANTS
# OpenSTA drops the unconditional rising arc of an ICG whenever its enable
# condition evaluates to a constant 1, so a gate held open by case analysis
# passes no rising edge, and the registers behind it have no clock. Constants
# of the ports that hold gates open are therefore set on the pins that the
# ports drive, and the logic that leads to a gate's enable or test enable
# stays free. The ports are disabled, since they do not switch in this mode.
set held {}
foreach inst [get_cells *] {
  if {![is_clock_gate $inst]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set cone [dict create]
set moved [dict create]
set waiting $held
while {[llength $waiting]} {
  set pin [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set source [driver $net]
  if {$source eq ""} {
    foreach port [get_ports -quiet -of_objects $net] {
      dict set moved [get_full_name $port] $port
    }
    continue
  }
  set inst [$source instance]
  set name [get_full_name $inst]
  if {[dict exists $cone $name] || [dict exists $registers $name]} {
    continue
  }
  dict set cone $name 1
  lappend waiting {*}[get_pins -of_objects $inst -filter "direction == input"]
}

set pinned {}
dict for {port object} $moved {
  set waiting [get_nets -of_objects $object]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach pin [loads $net] {
      set inst [$pin instance]
      if {[is_buffer $inst]} {
        lappend waiting {*}[output_net $inst]
      } elseif {![is_clock_gate $inst] && ![dict exists $cone [get_full_name $inst]]} {
        lappend pinned [list [sta::pin_sim_logic_value $pin] [get_full_name $pin]]
      }
    }
  }
}
puts "constants: [llength $held] gate pins held at 1, ports [dict keys $moved] moved onto [llength $pinned] pins"

# REWRITE
# An input delay adds to the reference's late arrival for -max and its early
# arrival for -min. An output delay is taken from the reference's arrival as
# the capturing clock, which is early for -max (setup) and late for -min
# (hold).
set early_shift [expr {$reference_early - $mean_early}]
set late_shift [expr {$reference_late - $mean_late}]
set lines {}
set rewritten 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^set_case_analysis [01] \[get_ports \{([^\}]*)\}\]$} $line -> port] && [dict exists $moved $port]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*-reference_pin \[get_pins \{)([^\}]*)(\}\].*)$} \
    $line -> direction delay head pin tail]} {
    lappend lines $line
    continue
  }
  if {[string match "* -max *" $head]} {
    set side max
  } elseif {[string match "* -min *" $head]} {
    set side min
  } else {
    error "delay without -min or -max: $line"
  }
  switch $direction,$side {
    input,max {set shift [expr {-$late_shift}]}
    input,min {set shift [expr {-$early_shift}]}
    output,max {set shift $early_shift}
    output,min {set shift $late_shift}
  }
  if {[regexp {\[get_ports \{([^\}]*)\}\]$} $tail -> port] && [dict exists $corrections $port $side]} {
    set lost [dict get $corrections $port $side]
    set shift [expr {$side eq "max" ? $shift - $lost : $shift + $lost}]
  }
  lappend lines [format "set_%s_delay %.4f %s%s%s" $direction [expr {$delay + $shift}] $head $reference $tail]
  incr rewritten
}
if {$rewritten == 0} {
  error "no port delay with a reference pin in constraints/$mode.sdc"
}

set file [open $path w]
puts $file [join $lines \n]
puts $file ""
puts $file "# Port delays count from a PD_TOP register on an ungated branch of the clock"
puts $file "# tree, offset by its arrival against the register nearest the mean clock"
puts $file [format "# arrival at %s (%s): early %+.4f ps, late %+.4f ps." $corner $mean_pin $early_shift $late_shift]
if {[dict size $corrections]} {
  puts $file "# These output delays also take up the common path credit that their launch"
  puts $file "# register shares with that register and not with the reference:"
  dict for {port sides} $corrections {
    dict for {side lost} $sides {
      puts $file [format "#   %s -%s %.4f ps" $port $side $lost]
    }
  }
}
if {[llength $pinned]} {
  puts $file ""
  puts $file "# [join [dict keys $moved] { and }] hold their value on the pins they drive,"
  puts $file "# not at the ports, so that no clock gate enable is a constant 1, which would"
  puts $file "# drop the gate's rising arc in OpenSTA. The gates stay open through their"
  puts $file "# test enables."
  foreach entry [lsort -index 1 $pinned] {
    lassign $entry value pin
    puts $file "set_case_analysis $value \[get_pins {$pin}\]"
  }
  foreach port [dict keys $moved] {
    puts $file "set_disable_timing \[get_ports {$port}\]"
  }
}
close $file
puts [format "wrote %s: %d port delays from %s, offset early %+.4f late %+.4f ps" \
  $path $rewritten $reference $early_shift $late_shift]
