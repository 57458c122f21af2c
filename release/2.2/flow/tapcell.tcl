source [file join [file dirname [info script]] setup.tcl]

open_stage pins
set block [ord::get_db_block]

# Taps every 25 um leave no cell more than 12.5 um from a tap on either of
# its wells, against the kit's 30 um. The tap cell also serves as the end
# cap, so every row piece beside a macro or a keep-out, however short, has a
# tap at both ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Taps in the region belong to its domain.
set region [$block findRegion $region_name]
set group [$block findGroup $region_name]
set box [[lindex [$region getBoundaries] 0] getBox]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  if {[$box overlaps [[$inst getBBox] getBox]]} {
    $group addInst $inst
    incr joined
  }
}
puts "TAPS $joined in region $region_name"

save_stage tapcell
