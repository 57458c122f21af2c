source [file join [file dirname [info script]] setup.tcl]

# One file per mode and corner. The port delays count from the mean clock
# arrival at the registers, and the register nearest that mean, with its
# share of common clock path, differs between corners. The written file
# names that register's clock pin in place of the helper that found it.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
open_stage final $corner
set ::clock_tree_built 1
read_spef $handoff_dir/${top}_$corner.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $handoff_dir/sdc
write_sdc -digits 4 $handoff_dir/sdc/${mode}_$corner.sdc
