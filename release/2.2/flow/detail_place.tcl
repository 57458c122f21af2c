source [file join [file dirname [info script]] setup.tcl]

open_stage spares
read_sdc $::env(SDC_FUNC)
set_wire_model
estimate_parasitics -placement

# REPAIR
# Outputs get the slew limit that the library sets on cell inputs, so that
# a long wire to a pin is buffered too. Slew, load and fanout come first,
# scan_en's tree among them, then setup. Repair may size, change thresholds
# and buffer, but neither rebuilds logic nor copies gates, because a gate
# rebuilt or copied at the region edge could land in the wrong domain (a
# clamp merged into the logic that it guards). New cells then take the
# domain of their driver.
set_max_transition 320 [all_outputs]
set_opt_config -keep_logic 1
set before [instance_names]
repair_design
repair_timing -setup -skip_gate_cloning
assign_domains $before

# LEGALISE
detailed_placement
check_placement -verbose
connect_supplies

save_stage detail_place
write_verilog $build_dir/detail_place.v
