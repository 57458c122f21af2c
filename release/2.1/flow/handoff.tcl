source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output into the fast one.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
open_stage final $corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/${top}_$corner.spef
read_spef $handoff_dir/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
