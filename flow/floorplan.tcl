source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top
set block [ord::get_db_block]

# CELL AREA
# Every plain flop becomes a scan flop of the same drive, so the core is sized
# for the scan netlist.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[microns [$scan getWidth]] * [microns [$scan getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / ($utilisation - $tap_share)}]

# DIE
# The die is 3:2 with a margin of four rows all round. Its height is a whole
# number of row pairs, so the width is a whole number of sites as well. A core
# sized as above that would take the die past the specification's limit of
# 34,200 um2 gets the largest 3:2 die within it (279 row pairs, 225.99 x
# 150.66 um) and a higher utilisation.
set margin 1.08
set row_pair 0.54
set die_limit 34200.0
set sized [expr {(5 * $margin + sqrt(25 * $margin * $margin - 6 * (4 * $margin * $margin - $core_area))) / 3}]
set sized [expr {$row_pair * ceil($sized / $row_pair)}]
set largest [expr {$row_pair * floor(sqrt($die_limit / 1.5) / $row_pair)}]
set height [expr {min($sized, $largest)}]
set width [expr {1.5 * $height}]
puts [format "FLOORPLAN cells %.0f um2 (%d flops), macros %.0f um2, core %.0f um2 (a die of %.2f x %.2f um), die %.2f x %.2f um" \
  $cell_area $flops $macro_area $core_area [expr {1.5 * $sized}] $sized $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
