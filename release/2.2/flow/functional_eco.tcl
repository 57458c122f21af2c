source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]
source [file join [file dirname [info script]] .. tools eco_repair.tcl]

# START
# The released layout, with the patch that takes its netlist to the new RTL.
read_libraries {SS FF}
read_db $::env(ECO_START)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set ::clock_tree_built 1
read_flow_constraints
set_wire_model
file mkdir $build_dir/reports
set block [ord::get_db_block]
set report [open $build_dir/reports/functional_eco.txt w]

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set pins_before [net_pins]
set start_names [instance_names]
global_route -start_incremental

# FILL
# Fill and decap come out so that new cells find sites. Each one that no new cell covers goes
# back afterwards in its place and under its name.
set fill {}
foreach inst [$block getInsts] {
  if {[string match {FILL*} [$inst getName]]} {
    set group [$inst getGroup]
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [expr {$group eq "NULL" ? "" : [$group getName]}]]
  }
}
foreach entry $fill {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
note "ECO fill removed: [llength $fill] cells"

# PATCH
proc patch_net {ref} {
  set block [ord::get_db_block]
  lassign [split $ref :] kind name
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      set net [$block findNet $name]
    }
    port {
      # Logic meets an input port only through its buffer.
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
          break
        }
      }
    }
    pin {
      lassign [split $name |] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_source_[llength [$block getNets]]]
        $iterm connect $net
      }
    }
    default {
      error "unknown net reference $ref"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $ref in the layout"
  }
  return $net
}

set patch [open $::env(ECO_PATCH)]
set added {}
set loosened {}
while {[gets $patch line] >= 0} {
  if {[string match {#*} $line]} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin ref} [lrange $words 3 end] {
        [$inst findITerm $pin] connect [patch_net $ref]
      }
      lappend added $inst
    }
    connect {
      lassign $words - inst_name pin ref
      set iterm [[$block findInst $inst_name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $ref]
      lappend loosened [$old getName]
    }
  }
}
close $patch
note "ECO patch: [llength $added] cells added, [llength $loosened] inputs reconnected"

# DEAD LOGIC
# Logic that fed only the reconnected inputs, hold buffers included, is removed back to the
# registers, macros and ports.
set removed {}
while {[llength $loosened]} {
  set net [$block findNet [lindex $loosened 0]]
  set loosened [lrange $loosened 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} $master]} {
      continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend loosened [[$iterm getNet] getName]
      }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
set removed_file [open $build_dir/reports/functional_eco_removed.txt w]
foreach line [lsort $removed] {
  puts $removed_file $line
}
close $removed_file
note "ECO dead logic: [llength $removed] cells removed"

# PLACEMENT
# A new cell is pulled towards the drivers of its inputs and the loads of its output, not towards
# the other loads of a net it taps, which may lie anywhere on the die. It starts once one of them
# has a place, and moves to their mean in a few rounds with every new cell placed. Only new cells
# move in legalisation.
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbour_centre {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed $cell]} {
        continue
      }
      if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
        lappend points [pin_centre [$cell getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [pin_centre [$bterm getBBox]]
    }
  }
  if {![llength $points]} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set placed [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set placed $inst 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set waiting $added
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  if {[llength $next] == [llength $waiting]} {
    error "[llength $next] new cells connect to no placed cell"
  }
  set waiting $next
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    $inst setLocation {*}[neighbour_centre $inst $placed]
  }
}
connect_supplies
clear_region
detailed_placement
check_placement -verbose

# ROUNDS
# Each round routes the nets whose pins changed or moved, extracts the routed layout and repairs
# slew, setup and hold where they miss. Setup is repaired to zero, because this extraction reads
# the release layout's worst path (in the encoder) 7 ps worse than sign-off does, and a margin of
# 10 ps took 330 more buffers on released paths. Only ends that miss hold are repaired, and those
# are aimed 10 ps past zero, for what sign-off reads worse than this extraction at the fast
# corner. New cells join the domain of their loads. The two repair commands stand in
# tools/eco_repair.tcl, because they take options that only the router has.
proc route_changes {} {
  global block pins_before build_dir
  set pins_after [net_pins]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/functional_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
  set pins_before $pins_after
  return $touched
}

set routed [route_changes]
note "ECO round 1: $routed nets routed again"
set repair_cells 0
set setup_margin 0
set last_round 6
for {set round 1} {$round <= $last_round} {incr round} {
  extract_for_timing functional_eco_round$round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  note [format "ECO round %d extracted: setup %.1f ps, hold %.1f ps, %d slew misses" $round $setup $hold $slews]
  if {$setup >= $setup_margin && $hold >= 0 && $slews == 0} {
    break
  }
  if {$round == $last_round} {
    report_checks -path_delay max -group_path_count 5 -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
    note "ECO misses timing after $round rounds"
    break
  }
  report_checks -path_delay max -group_path_count 3 -digits 1
  global_route -start_incremental
  set before_repair [instance_names]
  repair_design
  repair_eco_timing $setup_margin
  assign_load_domains $before_repair
  assign_domains $before_repair
  set new_cells [llength [new_instances $before_repair]]
  incr repair_cells $new_cells
  clear_region
  detailed_placement
  check_placement -verbose
  set routed [route_changes]
  note "ECO round [expr {$round + 1}]: $new_cells repair cells, $routed nets routed again"
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
note "ECO repair: $repair_cells cells added"

# FILL AGAIN
# Cells that are not in the start layout sit where fill may have been. They are found by row.
set rows [dict create]
foreach inst [new_instances $start_names] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set group [$block findGroup $region_name]
set restored 0
set covered [open $build_dir/reports/functional_eco_fill_removed.txt w]
foreach entry $fill {
  lassign $entry name master_name x y orient group_name
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set clash 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    puts $covered "$name $master_name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group_name ne ""} {
    [$block findGroup $group_name] addInst $inst
  }
  incr restored
}
close $covered
note "ECO fill restored: $restored of [llength $fill] cells"
set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILLER_ECO_ $fill_masters
set region [[lindex [[$block findRegion $region_name] getBoundaries] 0] getBox]
set refilled 0
foreach inst [$block getInsts] {
  if {![string match {FILLER_ECO_*} [$inst getName]]} {
    continue
  }
  incr refilled
  if {[$inst getGroup] eq "NULL" && [$region contains [[$inst getBBox] getBox]]} {
    $group addInst $inst
  }
}
note "ECO fill added: $refilled cells"
set added_file [open $build_dir/reports/functional_eco_added.txt w]
foreach inst [new_instances $start_names] {
  if {![string match {FILLER_ECO_*} [$inst getName]]} {
    puts $added_file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $added_file
connect_supplies
check_placement -verbose
close $report
save_stage fill
file copy -force [file join [file dirname $::env(ECO_START)] scan_chains.txt] $build_dir/scan_chains.txt
