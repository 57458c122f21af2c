source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage fill {SS FF}
set ::clock_tree_built 1
set_wire_model

# DATABASE
# The netlist leaves out the cells without logic: taps, decap and fill.
save_stage final
set physical {}
foreach vt {R L SL} {
  foreach name {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical ${name}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# REPORTS
extract_for_timing final
read_flow_constraints
report_stage final
