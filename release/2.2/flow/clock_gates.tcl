source [file join [file dirname [info script]] setup.tcl]

open_stage scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set region_group [$block findGroup $region_name]
lassign [core_box] core_left core_bottom core_right core_top

proc sinks_of {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# MACRO CLOCK GATES
# Each macro clock pin has a gate of its own, which stands just outside the
# macro's halo beside the pin. The pin loads 25 fF, on which ICGx1 gives a
# 330 ps edge at SS, so the gate is the kit's strongest, ICGx8DC (46 ps).
set macro_gate [$db findMaster ICGx8DC_ASAP7_75t_R]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set gate NULL
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [llength [sinks_of $gate]] != 1} {
      error "[$inst getName]/[[$pin getMTerm] getName] has no clock gate of its own"
    }
    $gate swapMaster $macro_gate
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set gap [dbu [expr {$macro_halo + 0.3}]]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $gap - [$macro_gate getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    $gate setLocation $x [expr {$y - [$macro_gate getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend macro_gates [$gate getName]
  }
}
puts "GATES [llength $macro_gates] macro clock gates beside their pins"

# REGISTER CLOCK GATES
# Synthesis gives one gate to each enable, wherever its registers are. A
# gate whose registers spread over more than a tile of the die is cloned,
# one gate for each tile that holds its registers, and a tile that would get
# a single register gives it to the nearest clone instead. Tiles are about
# 40 um square, the span over which one gate drives its flops without a
# buffer. Every gate then stands at the centre of its registers and is sized
# to ICGx4, whose 48 ps edge at SS on 11 fF covers eight flops and their
# wire with no buffer below it.
set tile 40.0
set columns [expr {max(1, round(($core_right - $core_left) / $tile))}]
set rows [expr {max(1, round(($core_top - $core_bottom) / $tile))}]
set tile_width [dbu [expr {($core_right - $core_left) / $columns}]]
set tile_height [dbu [expr {($core_top - $core_bottom) / $rows}]]
set register_gate [$db findMaster ICGx4_ASAP7_75t_R]

proc tile_of {iterm} {
  global core_left core_bottom tile_width tile_height columns rows
  set box [[$iterm getInst] getBBox]
  set column [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [dbu $core_left]) / $tile_width))}]
  set row [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [dbu $core_bottom]) / $tile_height))}]
  return [list $column $row]
}

proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

set inferred {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {*clockgate$*} [$inst getName]]} {
    lappend inferred $inst
  }
}

set clones 0
set cloned_gates 0
file mkdir $build_dir/reports
set report [open $build_dir/reports/clock_gates.txt w]
foreach gate $inferred {
  $gate swapMaster $register_gate
  set sinks [sinks_of $gate]
  if {![llength $sinks]} {
    error "clock gate [$gate getName] drives nothing"
  }
  if {[span_of $sinks] <= [dbu $tile]} {
    place_centred $gate {*}[centre_of $sinks]
    continue
  }

  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [tile_of $sink] $sink
  }
  set lone {}
  dict for {key members} $groups {
    if {[llength $members] == 1 && [dict size $groups] > 1} {
      lappend lone [lindex $members 0]
      dict unset groups $key
    }
  }
  foreach sink $lone {
    lassign [centre_of [list $sink]] x y
    set best {}
    set best_distance inf
    dict for {key members} $groups {
      lassign [centre_of $members] group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    dict lappend groups $best $sink
  }
  if {[dict size $groups] == 1} {
    place_centred $gate {*}[centre_of $sinks]
    continue
  }

  # The first tile keeps the gate, and each other tile gets a clone on the
  # same clock, enable and test enable, in the gate's own domain.
  set first 1
  dict for {key members} $groups {
    lassign $key column row
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set name "[$gate getName]_tile_${column}_$row"
      set copy [odb::dbInst_create $block $register_gate $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$copy findITerm GCLK] connect $net
      foreach sink $members {
        $sink disconnect
        $sink connect $net
      }
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $copy
      }
      incr clones
    }
    place_centred $copy {*}[centre_of $members]
    puts $report [format "%s tile %d %d registers %d" [$copy getName] $column $row [llength $members]]
  }
  incr cloned_gates
}
close $report
puts "GATES [llength $inferred] inferred gates at the centre of their registers, $cloned_gates of them cloned into $clones more"

# Every gate drives registers or one macro pin, never nothing.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![llength [sinks_of $inst]]} {
    error "clock gate [$inst getName] drives nothing"
  }
}

connect_supplies
save_stage clock_gates
