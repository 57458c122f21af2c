set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

# One tile bank mirrored top to bottom (MX), which the floorplan never does.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus LOCKED
    puts "flipped [$inst getName]"
    break
  }
}
write_def $::env(CASE_DEF)
