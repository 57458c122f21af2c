set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

# One inferred clock gate with its test enable tied low, as synthesis leaves it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {*clockgate$*} [$inst getName]]} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie]
    set net [odb::dbNet_create $block case_tie_low]
    [$tie findITerm L] connect $net
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    puts "tied [$inst getName]"
    break
  }
}
write_def $::env(CASE_DEF)
