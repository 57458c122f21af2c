source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]

# A routed stage timed as the ECO times it, on sign-off's extraction with the
# constraints read after it.
set stage $::env(REPORT_STAGE)
open_stage $stage {SS FF}
set ::clock_tree_built 1
set_wire_model
read_spef $build_dir/${stage}_rc.spef
read_flow_constraints
report_stage ${stage}_rc
