source [file join [file dirname [info script]] setup.tcl]

open_stage macros
set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top

# REGION SIZE
# The region holds its own cells and macros at the core's utilisation, with
# the same allowance for scan, repair and taps as the whole core.
set cell_area 0.0
set macro_area 0.0
set macro_top $core_bottom
set members [dcc_insts]
foreach inst $members {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_top [expr {max($macro_top, [lindex [inst_box $inst] 3])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set region_area [expr {($cell_area * (1 + $growth) + $macro_area) / ($utilisation - $tap_share)}]

# REGION BOX
# The region runs from the bank row to the east edge of the core and up from
# its south edge. Its height is an even number of rows, so that both its top
# and bottom edges lie on VSS rails. At least 20 um of rows must stay above
# it for the intake flops and the format lanes.
set row 0.27
set left [region_left_edge]
set right $core_right
set bottom $core_bottom
set height [expr {$region_area / ($right - $left)}]
set height [expr {max($height, $macro_top - $bottom + $macro_halo)}]
set top [expr {$bottom + 2 * $row * ceil($height / (2 * $row))}]
if {$top > $core_top - 20} {
  error "region of [format %.0f $region_area] um2 leaves no room above it"
}
puts [format "REGION %s cells %.0f um2 macros %.0f um2 box %.3f %.3f %.3f %.3f (%.1f x %.1f um, %.0f um2, %d instances)" \
  $region_name $cell_area $macro_area $left $bottom $right $top [expr {$right - $left}] [expr {$top - $bottom}] \
  [expr {($right - $left) * ($top - $bottom)}] [llength $members]]


set region [odb::dbRegion_create $block $region_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
set group [odb::dbGroup_create $region $region_name]
foreach inst $members {
  $group addInst $inst
}

# KEEP-OUTS
# Rows are cut for one keep-out on each side edge of the region, so that the
# end caps of both domains stand apart and no n-well runs across the edge.
foreach strip [list [list [expr {$left - $region_keepout}] $left] [list $right [expr {$right + $region_keepout}]]] {
  lassign $strip strip_left strip_right
  if {$strip_left >= $core_right} {
    continue
  }
  foreach old [$block getRows] {
    lassign [list [microns [[$old getBBox] xMin]] [microns [[$old getBBox] yMin]] [microns [[$old getBBox] xMax]]] x y x_end
    if {$y < $bottom - 0.001 || $y > $top - $row + 0.001 || $x_end <= $strip_left || $x >= $strip_right} {
      continue
    }
    set site [$old getSite]
    set site_width [microns [$site getWidth]]
    set name [$old getName]
    set orient [$old getOrient]
    odb::dbRow_destroy $old
    if {$x < $strip_left} {
      odb::dbRow_create $block ${name}_w $site [dbu $x] [dbu $y] $orient HORIZONTAL \
        [expr {int(floor(($strip_left - $x) / $site_width + 0.001))}] [dbu $site_width]
    }
    if {$x_end > $strip_right} {
      set start [expr {$x + $site_width * ceil(($strip_right - $x) / $site_width - 0.001)}]
      odb::dbRow_create $block ${name}_e $site [dbu $start] [dbu $y] $orient HORIZONTAL \
        [expr {int(floor(($x_end - $start) / $site_width + 0.001))}] [dbu $site_width]
    }
  }
}

save_stage region
