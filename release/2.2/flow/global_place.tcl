source [file join [file dirname [info script]] setup.tcl]

open_stage scan_swap
read_sdc $::env(SDC_FUNC)
set_wire_model

# PORT REGISTERS
# The export port's capture flops and the exp_ready flop are set in the top
# rows under their pins, in pin order, and held there while the logic is
# placed. Timing-driven placement otherwise pulls the high-fanout control
# flops (valid, target, kind, mask) 50 to 100 um south, off the port.
set block [ord::get_db_block]
set port_flops {}
foreach bterm [$block getBTerms] {
  if {![string match exp_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set want [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm $want] && [string match SDFH* [[$inst getMaster] getName]]} {
      set box [$bterm getBBox]
      lappend port_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
lassign [core_box] core_left core_bottom core_right core_top
set row_height [dbu 0.27]
set site_width [dbu 0.054]
set left_edge [dbu $core_left]
set right_edge [dbu $core_right]
set row_ends {}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach entry [lsort -integer -index 1 $port_flops] {
  lassign $entry inst pin_x
  set width [[$inst getMaster] getWidth]
  set x [expr {max($left_edge, min($right_edge - $width, $pin_x - $width / 2))}]
  set x [expr {$left_edge + $site_width * (($x - $left_edge) / $site_width)}]
  set row 0
  while {$row < [llength $row_ends] && [lindex $row_ends $row] > $x} {
    incr row
  }
  if {$row == [llength $row_ends]} {
    lappend row_ends $left_edge
  }
  lset row_ends $row [expr {$x + $width}]
  set y [expr {[dbu $core_top] - ($row + 1) * $row_height}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "PORT REGISTERS [llength $port_flops] flops in [llength $row_ends] rows under the export pins"

# The placer may not add or remove cells here, because a buffer that it made
# would belong to neither domain. Repair follows once the chains are
# stitched. A target density some eight points above the core's utilisation
# keeps cells near their nets and still leaves room in every bin for repair
# and hold buffers. It leaves the free core along the west edge and in the
# north-east, where no pins or macros pull cells, nearly empty. A target of
# 50%, which spreads the cells over the whole core, cost 6.0 ps of routed
# setup slack and 8.6% more routed wire, and so more power.
global_placement -timing_driven \
  -density 0.62 \
  -keep_resize_below_overflow 0

foreach entry $port_flops {
  [lindex $entry 0] setPlacementStatus PLACED
}

save_stage global_place
