source [file join [file dirname [info script]] .. flow setup.tcl]

# The hand-off views as the chip reads them: the netlist, one corner's
# libraries and one mode's constraints, and the corner's SPEF where slacks
# are wanted. Parasitics do not decide which registers a clock reaches.
set label $::env(CHECK_LABEL)
set sdc $::env(CHECK_SDC)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib [liberty_files $::env(CHECK_CORNER)] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# UNCLOCKED REGISTERS
# A register counts as clocked when a rising edge of a clock reaches its
# clock pin.
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr registers
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
if {$registers == 0} {
  puts "FAIL $label: no register found with $sdc"
  exit 1
}
puts "$label: [llength $unclocked] of $registers registers without a clock"
if {[llength $unclocked]} {
  puts "FAIL $label: [llength $unclocked] registers without a clock with $sdc, first [lindex [lsort $unclocked] 0]"
  exit 1
}
if {$spef eq ""} {
  exit 0
}

# WORST SLACKS
# Beside the worst setup and hold of sign-off's run in the same mode and
# corner, from its timing facts (slack lines in ns).
set file [open $::env(CHECK_SIGNOFF)]
set signoff [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst"} {
    dict set signoff [lindex $fields 1] worst [expr {[lindex $fields 2] * 1000.0}]
  } elseif {[lindex $fields 0] eq "slack"} {
    lassign $fields kind side role port slack pin start
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $signoff $side path] || $slack < [lindex [dict get $signoff $side path] 0]} {
      dict set signoff $side path [list $slack $start $pin]
    }
  }
}
close $file

foreach {side check} {max setup min hold} {
  if {![dict exists $signoff $side worst] || ![dict exists $signoff $side path]} {
    puts "FAIL $label: no worst $check slack in $::env(CHECK_SIGNOFF)"
    exit 1
  }
  set end [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    puts "FAIL $label: no $check path"
    exit 1
  }
  set slack [sta::time_sta_ui [$end slack]]
  set reference [dict get $signoff $side worst]
  lassign [dict get $signoff $side path] - start pin
  puts [format "%s %s: hand-off %+.2f ps (%s to %s), sign-off %+.2f ps (%s to %s), difference %+.2f ps" \
    $label $check $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] \
    $reference $start $pin [expr {$slack - $reference}]]
}
