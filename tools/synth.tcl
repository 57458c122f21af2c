lassign $argv encoder_bytes out rtl_dir
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
set top gbuffer_writer
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# LIBRARIES
# Cells first, since the first file sets the units (ps, fF). The macros only have a typical
# view in ns and pF, so they come last.
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]]
}
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 is the only plain flop with a Q pin and has no scan twin, so every flop must map to
# DFFHQN, which the flow swaps for SDFH. Clock gates are the RTL's instances and those that
# synthesis infers, all on ICGx1 in the regular Vt.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx[2-9]* ICGx1_ASAP7_75t_[LS]* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and polarity, including constant and duplicate ones, so that the
# register-by-register comparison with the RTL pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {rst_n por_n}

# Every unit keeps its name as a prefix in the flat netlist, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# The DCC domain and its clamps keep their borders, so that no gate of the switched domain lands
# outside its region and no clamp merges into the logic that reads it.
set_keep_hierarchy -in_place dcc_domain dcc_clamp

# DESIGN
read_rtl -top $top -parameter ENCODER_BYTES=$encoder_bytes [lsort [glob $rtl_dir/*.v]]
read_sdc -read_dir /opt/signoff constraints/func.sdc

# CLOCK GATING
# A register whose RTL holds under a condition gets a clock gate on exactly that condition, where
# at least 8 bits share it, in place of its feedback multiplexer, so that the netlist stays equal
# to the RTL register by register. The gate's test enable is tied low here; the flow joins it to
# scan_en after the scan swap, so that shift reaches every flop.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

synthesize -stages $out/stages -removed $out/removed.txt

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/$top.v

# Hints for the equivalence checker, which needs them to pair the gated registers
write_hints $out/hints
