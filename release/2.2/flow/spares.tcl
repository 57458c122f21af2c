source [file join [file dirname [info script]] setup.tcl]

open_stage clock_gates
set block [ord::get_db_block]
set db [ord::get_db]
set region_group [$block findGroup $region_name]
set region_box [[lindex [[$block findRegion $region_name] getBoundaries] 0] getBox]
lassign [core_box] core_left core_bottom core_right core_top

# GROUP
# The kit has no two-input multiplexer, so AO22x1 with one of the group's
# inverters on the select stands in for it.
set group_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  aoi22_0 AOI22x1_ASAP7_75t_R
  ao22_0 AO22x1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_R
}

# CLOCKS
# A spare flop of the default domain hangs on clk, one in the region on the
# DCC domain's gated clock, so that either joins its tree as an ordinary
# sink.
set clock(default) [[$block findBTerm clk] getNet]
set clock(dcc) NULL
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] eq $region_group} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq $region_group} {
      set clock(dcc) [[$inst findITerm GCLK] getNet]
    }
  }
}
if {$clock(dcc) eq "NULL"} {
  error "no clock gate outside region $region_name clocks it"
}

# SITES
# Groups stand on a 30 um grid over the core, offset by half a pitch, and a
# site that falls on a macro, its halo or the keep-out beside the region is
# left out. Cells are placed as a cluster at the site, and detailed placement
# spreads them into the rows nearby.
set pitch 30.0
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [inst_box $inst] left bottom right top
    lappend blocked [list [expr {$left - $macro_halo - 2}] [expr {$bottom - $macro_halo - 2}] \
      [expr {$right + $macro_halo + 2}] [expr {$top + $macro_halo + 2}]]
  }
}
lassign [list [microns [$region_box xMin]] [microns [$region_box yMin]] [microns [$region_box xMax]] \
  [microns [$region_box yMax]]] region_left region_bottom region_right region_top
lappend blocked [list [expr {$region_left - $region_keepout - 2}] $region_bottom [expr {$region_left + 2}] $region_top]

proc blocked_at {x y} {
  global blocked
  foreach box $blocked {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
file mkdir $build_dir/reports
set list_file [open $build_dir/reports/spare_groups.txt w]
set held {}
set groups 0
set cells 0
set in_region 0
for {set column 0} {$core_left + $pitch * ($column + 0.5) < $core_right} {incr column} {
  for {set row 0} {$core_bottom + $pitch * ($row + 0.5) < $core_top} {incr row} {
    set x [expr {$core_left + $pitch * ($column + 0.5)}]
    set y [expr {$core_bottom + $pitch * ($row + 0.5)}]
    if {[blocked_at $x $y]} {
      continue
    }
    set inside [expr {$x > $region_left && $x < $region_right && $y > $region_bottom && $y < $region_top}]
    set domain [expr {$inside ? "dcc" : "default"}]

    # Every input of the group holds a constant low from the group's own tie.
    set prefix spare_${column}_$row
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {kind master} $group_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock($domain)
        } else {
          $iterm connect $low
        }
      }
      lappend members $inst
    }

    set index 0
    foreach inst $members {
      set offset [expr {$index % 2 ? 0.27 * (($index + 1) / 2) : -0.27 * ($index / 2)}]
      $inst setLocation [dbu $x] [dbu [expr {$y + $offset}]]
      $inst setPlacementStatus PLACED
      if {$inside} {
        $region_group addInst $inst
      }
      if {![[$inst getMaster] isSequential]} {
        lappend held $inst
      }
      incr index
    }
    puts $list_file [format "%s %s %.1f %.1f" $prefix $domain $x $y]
    incr groups
    incr cells [llength $members]
    if {$inside} {
      incr in_region
    }
  }
}
close $list_file
puts "SPARES $groups groups of [llength [dict keys $group_cells]] cells and a tie, $in_region of them in region $region_name ($cells cells)"

# HOLD
# Repair would take the unused gates out, so the gates and ties are held once
# their supplies are joined. The tree builder must be free to move the flop's
# clock pin, so the flop is not held.
connect_supplies
foreach inst $held {
  $inst setDoNotTouch 1
}

save_stage spares
