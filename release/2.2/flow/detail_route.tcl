source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage global_route {SS FF}
set ::clock_tree_built 1
set_wire_model
file mkdir $build_dir/reports
read_guides $build_dir/global_route.guide

# ROUTE
detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1

check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt
save_stage detail_route

# REPORTS
# Extraction drops the router's patches from the database, so it follows the
# save. The constraints follow the extraction, so that port delays count from
# the register nearest the extracted mean clock arrival.
extract_for_timing detail_route
read_flow_constraints
report_stage detail_route
