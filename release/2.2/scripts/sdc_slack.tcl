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

# REFERENCE PINS
# A hand-off file must count port delays from a register that the chip cannot
# stop, so every cell between the clock port and the reference pin must be a
# buffer or an inverter. The registers of PD_DCC all sit behind the domain's
# clock gate, so they fail here too.
if {[info exists ::env(CHECK_STANDALONE)] && $::env(CHECK_STANDALONE)} {
  set failed 0
  foreach option [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    regexp {\{([^\}]*)\}} $option -> name
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      puts "FAIL $sdc: reference pin $name has no clock arrival"
      set failed 1
      continue
    }
    set net [get_nets -of_objects $pin]
    while {[set source [get_pins -quiet -of_objects $net -filter "direction == output"]] ne ""} {
      set inst [$source instance]
      set cell [get_property $inst ref_name]
      if {[string match ICG* $cell]} {
        puts "FAIL $sdc: reference pin $name is clocked through clock gate [get_full_name $inst]"
        set failed 1
        break
      }
      if {![regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        puts "FAIL $sdc: reference pin $name is clocked through [get_full_name $inst] ($cell)"
        set failed 1
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    set port [get_ports -quiet -of_objects $net]
    if {$source eq "" && ($port eq "" || [get_full_name $port] ne "clk")} {
      puts "FAIL $sdc: reference pin $name is not clocked from the clock port"
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
}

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
