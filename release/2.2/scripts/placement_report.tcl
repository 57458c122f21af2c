source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set die_top [microns [[$block getDieArea] yMax]]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
    [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]]
}

proc filler {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name] \
    || [string match DECAP* $name] || [string match TAP* $name]}]
}

# WIRE LENGTH
# Half-perimeter of every signal net's pins, and the routed length where
# the layout has wires.
set hpwl 0.0
set routed 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [microns [$box xMin]]
    lappend ys [microns [$box yMin]]
  }
  if {[llength $xs] > 1} {
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set hpwl [expr {$hpwl + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set routed [expr {$routed + [microns [$wire getLength]]}]
  }
}
puts [format "wire length hpwl %.0f um routed %.0f um" $hpwl $routed]

# CAPTURE FLOPS
# Distance from each export input pin to the flop that samples it, through
# any buffers the repair put between them.
proc sink_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend flops $inst
    } elseif {$depth < 16} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[sink_flops [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $flops
}
set distances {}
set far 0
foreach bterm [$block getBTerms] {
  if {![string match exp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set pin_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  foreach flop [sink_flops [$bterm getNet] 0] {
    lassign [center $flop] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    lappend distances $distance
    if {$distance > 20} {
      incr far
      puts [format "far capture flop %s from %s, %.1f um" [$flop getName] [$bterm getName] $distance]
    }
  }
}
if {[llength $distances] == 0} {
  error "no capture flops found behind the export inputs"
}
set distances [lsort -real $distances]
set total 0.0
foreach d $distances {
  set total [expr {$total + $d}]
}
puts [format "capture flops %d, pin to flop mean %.1f um median %.1f um max %.1f um, %d beyond 20 um" \
  [llength $distances] [expr {$total / [llength $distances]}] \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $far]

# DENSITY
# Cell area over the free area of 10 um bins, macros and halos taken out.
set bin 10.0
set columns [expr {int(ceil(($core_right - $core_left) / $bin))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $bin))}]
for {set i 0} {$i < $columns * $rows} {incr i} {
  set used($i) 0.0
  set blocked($i) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[filler $master]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set is_macro [$master isBlock]
  for {set c [expr {max(0, int(($x0 - $core_left) / $bin))}]} {$c < $columns && $core_left + $c * $bin < $x1} {incr c} {
    for {set r [expr {max(0, int(($y0 - $core_bottom) / $bin))}]} {$r < $rows && $core_bottom + $r * $bin < $y1} {incr r} {
      set bx0 [expr {$core_left + $c * $bin}]
      set by0 [expr {$core_bottom + $r * $bin}]
      set w [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
      set h [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$w <= 0 || $h <= 0} {
        continue
      }
      set i [expr {$r * $columns + $c}]
      if {$is_macro} {
        set blocked($i) [expr {$blocked($i) + $w * $h}]
      } else {
        set used($i) [expr {$used($i) + $w * $h}]
      }
    }
  }
}
set out [open $::env(REPORT_CSV) w]
puts $out "column,row,x_um,y_um,density"
set open_bins 0
set empty 0
set dense 0
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set i [expr {$r * $columns + $c}]
    set w [expr {min($bin, $core_right - $core_left - $c * $bin)}]
    set h [expr {min($bin, $core_top - $core_bottom - $r * $bin)}]
    set free [expr {$w * $h - $blocked($i)}]
    if {$free < 0.25 * $w * $h} {
      continue
    }
    set density [expr {$used($i) / $free}]
    puts $out [format "%d,%d,%.1f,%.1f,%.3f" $c $r [expr {$core_left + $c * $bin}] [expr {$core_bottom + $r * $bin}] $density]
    incr open_bins
    if {$density < 0.10} {
      incr empty
    }
    if {$density > 0.70} {
      incr dense
    }
  }
}
close $out
puts [format "density bins %d of %.0f um, %d below 10%%, %d above 70%%" $open_bins $bin $empty $dense]
