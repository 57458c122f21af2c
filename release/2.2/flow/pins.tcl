source [file join [file dirname [info script]] setup.tcl]

open_stage region
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
lassign [core_box] core_left core_bottom core_right core_top

proc bit_order {a b} {
  regexp {^(.*?)(\[([0-9]+)\])?$} $a -> name_a - bit_a
  regexp {^(.*?)(\[([0-9]+)\])?$} $b -> name_b - bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {$bit_a eq "" ? 0 : ($bit_a - $bit_b)}]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command bit_order $names]
}

# Spreads the slots evenly from start to end along one edge; an empty name
# leaves its slot free. Layers alternate when more than one is given.
proc place_row {names edge layers start end} {
  global die_width die_height
  set step [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    if {$name eq ""} {
      continue
    }
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# EXPORT PORT
# 560 slots across the north edge: the four pixels of exp_data left to right
# over the format lanes, the control fields in the middle, and the unused
# slots at both ends.
set data [ports exp_data*]
set control {}
foreach name [ports exp_*] {
  if {![string match exp_data* $name]} {
    lappend control $name
  }
}
set slots 560
set spare [expr {$slots - [llength $data] - [llength $control]}]
if {$spare < 0} {
  error "export port has [expr {[llength $data] + [llength $control]}] pins for $slots slots"
}
set north [lrepeat [expr {$spare / 2}] ""]
lappend north {*}[lrange $data 0 255] {*}$control {*}[lrange $data 256 end]
lappend north {*}[lrepeat [expr {$spare - $spare / 2}] ""]
place_row $north north M5 $core_left $core_right

# WRITE PORT
# South edge between the queues and the region keep-out, each strobe bit
# beside its byte of data, address and handshake first.
set south [concat [ports l2w_valid] [ports l2w_ready] [ports l2w_last] [ports l2w_addr*]]
set write_data [ports l2w_data*]
set write_strobe [ports l2w_strobe*]
for {set byte 0} {$byte < [llength $write_strobe]} {incr byte} {
  lappend south {*}[lrange $write_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $write_strobe $byte]
}
set address_queue [lindex [macros_of fakeram7_64x28] 0]
set south_start [expr {[lindex [inst_box $address_queue] 2] + $macro_halo}]
set south_end [expr {[region_left_edge] - $region_keepout}]
place_row $south south M5 $south_start $south_end

# CONTROL AND TEST
# West edge above the bank row, on M4 and M6 in turn: test and BIST lowest,
# then clock and resets, then the power handshake and the error flags.
set west [concat [ports bist_*] [ports scan_*] [ports test_mode] [ports clk] [ports rst_n] [ports por_n] \
  [ports pwr_*] [ports err_*]]
set bank_top 0.0
foreach bank [macros_of fakeregfile_128x64] {
  set bank_top [expr {max($bank_top, [lindex [inst_box $bank] 3])}]
}
place_row $west west {M4 M6} [expr {$bank_top + $macro_halo}] [expr {$core_top - $macro_halo}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
puts "PINS north [llength $north] slots, south [llength $south], west [llength $west]"

save_stage pins
