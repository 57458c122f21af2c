source [file join [file dirname [info script]] .. flow setup.tcl]

# STANDING ALONE
# A hand-off file must not lean on files or helpers of this repository or
# of the machine that wrote it.
set sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_STANDALONE)] && $::env(CHECK_STANDALONE)} {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach {pattern reason} {
    {^\s*source\s.*$} "sources another file"
    {^.*/opt/.*$} "names a path under /opt"
    {^.*(at_mean|mean_clock)_arrival.*$} "calls the clock arrival helper"
  } {
    if {[regexp -line -- $pattern $text line]} {
      puts "FAIL $sdc $reason: $line"
      exit 1
    }
  }
}

# LAYOUT AND CONSTRAINTS
set corner $::env(CHECK_CORNER)
open_stage final $corner
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACKS
# A port without a path (the clock, or one held by case analysis) is
# written as none, so that it must be none in both files.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set lines {}
lappend lines "worst setup [slack_text [sta::worst_slack -max]]"
lappend lines "worst hold [slack_text [sta::worst_slack -min]]"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  lappend lines "port [get_full_name $port] [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}
set file [open $::env(CHECK_SLACKS) w]
puts $file [join $lines \n]
close $file
puts "worst setup [slack_text [sta::worst_slack -max]] hold [slack_text [sta::worst_slack -min]] ps at $corner"
