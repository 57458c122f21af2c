source [file join [file dirname [info script]] setup.tcl]

# Parasitics as sign-off extracts them, for the stages that repair on routed
# wires. Sign-off reads the layout from its DEF, sets the vias' resistance
# and takes the first model of the rules. The router's own extractor reads
# 96.7 pF on the 2.0 final layout, against sign-off's 86.9 pF, whatever it
# is given.
set stage $::env(EXTRACT_STAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $build_dir/$stage.def

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 signoff
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/${stage}_rc.spef
