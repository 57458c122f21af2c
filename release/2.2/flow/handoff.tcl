source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output into the fast one. The parasitics are those of
# the hand-off SPEF, which is sign-off's extraction.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
open_stage final $corner
set ::clock_tree_built 1
read_spef $handoff_dir/${top}_$corner.spef
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
