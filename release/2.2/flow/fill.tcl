source [file join [file dirname [info script]] setup.tcl]

open_stage eco

# FILL
# Decap cells go first and filler cells close the gaps they leave, as on the
# kit's stock blocks, in every threshold flavour, since a gap takes the
# implant of the cells beside it. The fill of the region joins its group, so
# that its supply pins land on VDD_DCC.
set block [ord::get_db_block]
set group [$block findGroup $region_name]
set region [[lindex [[$block findRegion $region_name] getBoundaries] 0] getBox]
set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
set in_region 0
set total 0
foreach inst [$block getInsts] {
  if {![string match {FILL*} [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  incr total
  if {[$region contains [[$inst getBBox] getBox]]} {
    $group addInst $inst
    incr in_region
  }
}
puts "FILL $total cells, $in_region of them in region $region_name"
connect_supplies
check_placement -verbose

save_stage fill
