source [file join [file dirname [info script]] setup.tcl]

open_stage tapcell
set block [ord::get_db_block]

# NETS
set dcc_supply [odb::dbNet_create $block VDD_DCC]
$dcc_supply setSpecial
$dcc_supply setSigType POWER
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
connect_supplies

set_voltage_domain -power VDD -ground VSS
set_voltage_domain -name $region_name -region $region_name -power VDD_DCC -ground VSS

# STRAPS
# Each domain has the same stack: rails on M1 and M2, sparse straps on M5 to
# M7, and meshes on M8 and M9 whose straps line up across the region edge.
# On M8 and M9, VSS straps start 2 um before each bump column and row of the
# array and repeat every 8 um, with the supply straps 4 um after them, so
# every 16 um bump pad covers two straps of its own net in either direction.
# The sign-off drop solve gives M8 and M9 the sheet resistance of M7, so the
# mesh is as wide as the rules allow: M8 at its maximum width of 2 um, M9 at
# 3 um with the 1 um spacing that wide metal needs.
proc mesh_offset {start phase} {
  set offset [expr {fmod($phase - $start, 8.0)}]
  return [expr {$offset < 0 ? $offset + 8.0 : $offset}]
}

set die [$block getDieArea]
set mesh_x [expr {[bump_origin [microns [$die xMax]]] - 2}]
set mesh_y [expr {[bump_origin [microns [$die yMax]]] - 2}]

proc add_stack {grid left bottom} {
  global mesh_x mesh_y
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset [mesh_offset $bottom $mesh_y]
  add_pdn_stripe -grid $grid -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset [mesh_offset $left $mesh_x]
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

lassign [core_box] core_left core_bottom
define_pdn_grid -name core -voltage_domains Core -pins M9
add_stack core $core_left $core_bottom

set region_box [[lindex [[$block findRegion $region_name] getBoundaries] 0] getBox]
define_pdn_grid -name dcc -voltage_domains $region_name -pins M9
add_stack dcc [microns [$region_box xMin]] [microns [$region_box yMin]]

# MACROS
# The macros' supply pins are M4 bars across their whole width. Straps on M5
# every 2.16 um over each default-domain macro pick them up, which the sparse
# core straps alone would not do on an 8.36 um macro. A tile bank draws about
# 12 mA at one spot, so M6 and M7 straps at the same pitch carry it up to the
# mesh. Without them the drop at the banks and the burst address queue was
# 3.0 to 3.5%, most of it in the few M6 and M7 vias next to each macro.
# A macro grid with straps of its own comes out empty in the region
# (PDN-0232), so the metadata macros take vias to the region's own M5 straps.
set core_macros {}
set dcc_macros {}
set region_group [$block findGroup $region_name]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pattern "^[string map {. \\. \[ \\[ \] \\]} [$inst getName]]\$"
  if {[$inst getGroup] eq $region_group} {
    lappend dcc_macros $pattern
  } else {
    lappend core_macros $pattern
  }
}
define_pdn_grid -name core_macros -voltage_domains Core -macro -instances $core_macros
add_pdn_stripe -grid core_macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core_macros -layer M7 -width 0.544 -spacing 0.416 -pitch 2.16 -offset 0.5
add_pdn_connect -grid core_macros -layers {M4 M5}
add_pdn_connect -grid core_macros -layers {M5 M6}
add_pdn_connect -grid core_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_macros -layers {M7 M8}

define_pdn_grid -name dcc_macros -voltage_domains $region_name -macro -instances $dcc_macros
add_pdn_connect -grid dcc_macros -layers {M4 M5}

pdngen

# BUMPS
set counts [dict create VSS 0 VDD 0 VDD_DCC 0]
foreach site [bump_sites] {
  dict incr counts [lindex $site 2]
}
puts "BUMPS [llength [bump_sites]] whole pads: $counts"
if {![dict get $counts VDD_DCC]} {
  error "no VDD_DCC bump site lies over region $region_name"
}

save_stage pdn
