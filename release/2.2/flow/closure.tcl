proc new_instances {old_names} {
  set known [dict create]
  foreach name $old_names {
    dict set known $name 1
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A new cell that feeds only cells of the region joins it too, leaves first,
# so that the tree behind the domain's clock gate and the hold buffers in
# front of its flops are powered with them.
proc assign_load_domains {old_names} {
  global region_name
  set group [[ord::get_db_block] findGroup $region_name]
  set pending {}
  foreach inst [new_instances $old_names] {
    if {[$inst getGroup] ne $group} {
      lappend pending $inst
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set waiting {}
    foreach inst $pending {
      set inside 1
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach pin [$net getITerms] {
          if {$pin eq $iterm || ![$pin isInputSignal]} {
            continue
          }
          incr loads
          if {[[$pin getInst] getGroup] ne $group} {
            set inside 0
          }
        }
      }
      if {$inside && $loads} {
        $group addInst $inst
        incr joined
        set changed 1
      } else {
        lappend waiting $inst
      }
    }
    set pending $waiting
  }
  puts "DOMAINS $joined new cells join region $region_name by their loads"
}

# Cells of the default domain that repair or the tree left over the region
# would stop legalisation, so each goes to the nearer open edge of the
# region, its west edge or its top.
proc clear_region {} {
  global region_name region_keepout
  set block [ord::get_db_block]
  set group [$block findGroup $region_name]
  set box [[lindex [[$block findRegion $region_name] getBoundaries] 0] getBox]
  set gap [dbu [expr {$region_keepout + 0.5}]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq $group || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {![$box overlaps [$cell getBox]]} {
      continue
    }
    set west [expr {[$cell xMax] - [$box xMin] + $gap}]
    set north [expr {[$box yMax] - [$cell yMin] + $gap}]
    if {$west < $north} {
      $inst setLocation [expr {[$box xMin] - $gap - ([$cell xMax] - [$cell xMin])}] [$cell yMin]
    } else {
      $inst setLocation [$cell xMin] [expr {[$box yMax] + $gap}]
    }
    incr moved
  }
  puts "DOMAINS $moved default-domain cells moved off region $region_name"
}

# CONSTRAINTS
# From the tree on, every stage reads the flow's constraints, in which scan_en
# and test_mode are free, so that hold is repaired on the functional and the
# shift paths at once. Both inputs are constant in every mode that sign-off
# times and settle over many shift cycles, so their setup at the functional
# period is left out.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FLOW)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  set_max_transition 320 [all_outputs]
  set_hold_margins 0
}

# HOLD MARGINS
# A stage's hold margin is added to the hold uncertainty (8 ps, as in
# constraints/clock.sdc), and input ports take a margin of their own through
# their -min delay, the stage's unless one is given. Repair itself then aims
# just under 0, because with a positive margin the router also pads every
# endpoint that meets hold narrowly. The SRAM clock
# pins take no extra uncertainty, since on sign-off's extraction this timer
# reads hold at the SRAM input pins at most 0.75 ps better than sign-off at
# FF on the 2.1 final layout.
proc set_hold_margins {margin {input_margin ""}} {
  if {$input_margin eq ""} {
    set input_margin $margin
  }
  set_clock_uncertainty -hold [expr {8 + $margin}] [get_clocks clk]
  set_input_delay {*}$::outside -min [expr {$margin - $input_margin}] [all_inputs -no_clocks]
}

# REFERENCE REGISTER
# How much later at one corner the port reference of this session launches
# than the register nearest that corner's mean, early arrivals, 0 if sooner.
proc reference_spread {corner} {
  set reference [lindex $::outside [expr {[lsearch $::outside -reference_pin] + 1}]]
  set sinks [dict get [::clock_arrival::sinks clk] $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
  set nearest ""
  set distance inf
  dict for {pin time} $sinks {
    if {abs($time - $mean) < $distance} {
      set distance [expr {abs($time - $mean)}]
      set nearest $pin
    }
  }
  set spread [expr {[early_arrival $reference $corner] - [early_arrival $nearest $corner]}]
  puts [format "REFERENCE %s against %s at %s: %.2f ps" [get_full_name $reference] [get_full_name $nearest] $corner $spread]
  return [expr {max(0.0, $spread)}]
}

proc early_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival at [get_full_name $pin] at $corner"
  }
  return $early
}

# REPORTS
# Slack by corner, the tree's skew and latency, and the electrical checks, in
# the log and in reports/STAGE.rpt.
proc report_stage {stage} {
  global build_dir corners
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [format "stage %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $file
  puts [format "TIMING %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  foreach corner $corners {
    foreach delay {max min} {
      with_output_to_variable slack [list report_checks -path_delay $delay -scenes $corner -format slack_only]
      set worst none
      regexp {clk\s+(-?[0-9.]+)} $slack -> worst
      puts "TIMING $stage $corner $delay worst $worst ps"
      set file [open $report a]
      puts $file "corner $corner $delay worst $worst ps"
      close $file
    }
  }
  with_output_to_variable text {report_design_area}
  puts "AREA $stage $text"
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "AREA %s cells, taps and macros %.0f um2 in a core of %.0f um2, utilization %.2f%%" $stage $cell_area $core_area \
    [expr {100.0 * $cell_area / $core_area}]]
  set file [open $report a]
  puts $file [format "utilization %.2f%% (%.0f of %.0f um2)" [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]
  close $file
  report_design_area >> $report
  if {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
    report_clock_skew -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
    with_output_to_variable text {report_clock_skew -digits 1}
    puts $text
    with_output_to_variable text {report_clock_latency -digits 1}
    puts $text
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_enables $stage
}

# CLOCK GATE ENABLES
# A gate's enable is timed against the gate's own clock, which comes earlier
# than its flops' clock, so enables are the paths that clock gating shortens.
# The worst enable of each unit is reported, and the gates whose enable has
# under 30 ps, so that the RTL can take such an enable from a register.
proc report_enables {stage} {
  global build_dir
  set units [dict create]
  set short {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/ENA]
    set slack [get_property $pin slack_max]
    set parts [split $name .]
    set unit [lindex $parts 0]
    if {[string match u_* [lindex $parts 1]] && [llength $parts] > 2} {
      append unit .[lindex $parts 1]
    }
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 1]} {
      set count [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 0] : 0}]
      dict set units $unit [list $count $slack $name]
    }
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
    if {$slack < 30} {
      lappend short [list $slack $name]
    }
  }
  set file [open $build_dir/reports/${stage}_enables.txt w]
  puts $file [format "%-28s %6s %10s  %s" unit gates worst_ps "worst gate"]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count slack name
    puts $file [format "%-28s %6d %10.1f  %s" $unit $count $slack $name]
  }
  puts $file "\ngates with under 30 ps of enable slack: [llength $short]"
  foreach entry [lsort -real -index 0 $short] {
    puts $file [format "%10.1f  %s" {*}$entry]
  }
  close $file
  puts "ENABLES $stage [dict size $units] units, [llength $short] gates under 30 ps, see reports/${stage}_enables.txt"
}

# PARASITICS
# Extraction feeds the timer only through a SPEF file.
proc extract_for_timing {name} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# HOLD REPAIR
# The kit's hold buffers stay barred from every other repair, since their
# weak drive and long delay would slow setup paths. Repair estimates a
# change's setup cost from the new cell's own delay, but a slow cell also
# slows the next gate through its slew: a port buffer made HB1xp67 cost
# l2w_ready 35 ps in the cell and more in the AND gate after it. So every
# cell that repair resized or added is timed again, and one whose setup
# slack is now under the margin is undone and kept from the next round.
proc repair_hold {{setup_margin 0}} {
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
  set kept {}
  for {set round 1} {$round <= 2} {incr round} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin -0.01 -setup_margin $setup_margin
    set_dont_use $hold_cells
    set undone [undo_setup_losses $masters $setup_margin]
    if {![llength $undone]} {
      break
    }
    foreach name $undone {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}

# The wires that a stage times with: placement, global routes, or the
# extraction read from a SPEF, which the timer keeps for unchanged nets.
set ::wire_source placement
proc estimate_parasitics_again {} {
  switch $::wire_source {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
  }
}

proc undo_setup_losses {masters setup_margin} {
  set block [ord::get_db_block]
  set resized {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name]} {
      if {[dict get $masters $name] ne $master} {
        lappend resized $name
      }
    } elseif {[regexp {^(HB|BUF)} $master]} {
      lappend added $name
    }
  }
  set undone {}
  set removed {}
  foreach name [concat $resized $added] {
    set inst [$block findInst $name]
    set slack ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      }
    }
    if {$slack eq "" || $slack >= $setup_margin} {
      continue
    }
    if {$name in $resized} {
      set old [dict get $masters $name]
      puts [format "HOLD %s back to %s: setup %.1f ps after %s, under %.1f" $name $old $slack \
        [[$inst getMaster] getName] $setup_margin]
      $inst swapMaster [[ord::get_db] findMaster $old]
      lappend undone $name
    } else {
      puts [format "HOLD %s (%s) removed: setup %.1f ps, under %.1f" $name [[$inst getMaster] getName] $slack $setup_margin]
      lappend removed $name
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  if {[llength $undone] || [llength $removed]} {
    estimate_parasitics_again
  }
  puts "HOLD [llength $resized] cells resized and [llength $added] added by hold repair, [llength $undone] resizes undone, [llength $removed] buffers removed for setup"
  return $undone
}
