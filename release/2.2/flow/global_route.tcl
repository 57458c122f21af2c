source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage cts {SS FF}
set ::clock_tree_built 1
read_flow_constraints
set_wire_model

# CAPACITY
# M1 holds the cells' pins and rails, and M8 and M9 the supply mesh, so
# signals route on M2 to M7 and the clock on M4 to M7. M2 and M3 lose part
# of their tracks to pin access and to the vias down to the pins.
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# ROUTE
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# REPAIR
# Wires now come from the routes, so setup and hold are repaired once more,
# and the routes of the nets that change are updated in place. From global
# routes to sign-off's extraction of the routed 2.0 layout, register paths
# within 20 ps of the limit lost 3.2 to 3.8 ps of hold at the 99th
# percentile, and the worst 2,000 setup paths at most 2.7 ps. The routed ECO
# repairs the endpoints that lose more than the hold margin, on sign-off's
# extraction. Hold repair keeps the setup target of +25 ps at SS, which this
# stage reads about 5 ps under sign-off. Port inputs are left to the ECO, as
# at the clock tree stage.
set hold_margin 3
set input_hold_margin -80
set setup_margin 25
set ::wire_source global_routing
set before [instance_names]
global_route -start_incremental
set_hold_margins $hold_margin $input_hold_margin
repair_design
repair_timing -setup -skip_gate_cloning
repair_hold $setup_margin
set_hold_margins 0
assign_load_domains $before
assign_domains $before
clear_region
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_final.rpt
connect_supplies

# REPORTS
estimate_parasitics -global_routing
report_stage global_route
check_antennas -report_file $build_dir/reports/global_route_antennas.rpt
write_guides $build_dir/global_route.guide
save_stage global_route
