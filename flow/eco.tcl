source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

open_stage detail_route {SS FF}
set ::clock_tree_built 1
set_wire_model
file mkdir $build_dir/reports
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The constraints follow the extraction, so that port delays count from the
# register nearest the extracted mean clock arrival, as in sign-off.
read_spef $build_dir/detail_route_rc.spef
read_flow_constraints

# CHECK
# The stage changes nothing while setup and hold meet their margins (ps) at
# both corners, setup the release target of +25 ps at SS, and the port
# registers lie within 27 ps of the mean at SS, 3 ps inside the target. On sign-off's
# extraction this timer read hold within 0.13 ps of sign-off on register
# paths of the 2.0 layout near the limit, and at FF alone port inputs within
# 0.2 ps on the 2.1 layout, so inputs take 0.5 ps. Port delays here count
# from the one register that is nearest the mean at both corners, and
# sign-off's from the one nearest it at FF alone, so inputs also carry the
# difference of the two registers' early arrivals at FF.
set setup_margin 25
set hold_margin 1
set ::wire_source spef
set input_hold_margin [expr {0.5 + [reference_spread FF]}]
puts [format "ECO input hold margin %.2f ps" $input_hold_margin]
set_hold_margins $hold_margin $input_hold_margin
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set window_edge 27
set window_misses [dict size [port_window_misses $window_edge]]
puts [format "ECO routed setup %.1f hold %.1f ps beyond margins of %.1f and %.1f, %d port registers beyond %d ps" \
  $setup $hold $setup_margin $hold_margin $window_misses $window_edge]
if {$setup >= $setup_margin && $hold >= 0 && !$window_misses} {
  puts "ECO nothing to repair"
  set_hold_margins 0
  report_stage eco
  file copy -force $build_dir/detail_route.odb $build_dir/eco.odb
  file copy -force $build_dir/detail_route.def $build_dir/eco.def
  exit
}

# REPAIR
# Setup repair mends hold on its way, so port inputs are kept from it and
# first grow their own hold cell. Cells that stand keep their places, so
# that only new and resized cells move. Nets whose pins change or move lose
# their wires and are routed again from incremental global routes.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set pins_before [net_pins]
set before [instance_names]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
set_hold_margins $hold_margin -80
repair_design
repair_timing -setup -skip_gate_cloning -setup_margin $setup_margin
delay_late_captures $setup_margin
set_hold_margins $hold_margin $input_hold_margin
fit_port_window $window_edge
# Registers grow for the same 5 ps that hold repair would pad. A grown
# register slows the clock of its neighbours, so a second pass takes the
# inputs that the first one left short.
grow_port_hold_cells $setup_margin 5.0
grow_port_hold_cells $setup_margin 5.0
repair_hold $setup_margin
assign_load_domains $before
assign_domains $before
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [new_instances $before] {
  $inst setPlacementStatus PLACED
}
clear_region
detailed_placement
check_placement -verbose

set pins_after [net_pins]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
connect_supplies
save_stage eco

# REPORTS
extract_for_timing eco
set_hold_margins 0
report_stage eco
