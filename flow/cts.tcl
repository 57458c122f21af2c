source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

open_stage detail_place {SS FF}
set block [ord::get_db_block]
read_flow_constraints
set_wire_model
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Every macro clock pin has a clock gate of its own,
# placed beside it, so the gate's clock pin comes off the tree now and
# returns to it once the tree is built. The flops that shared the gate's
# clock are kept, so that a gate of the DCC domain returns to the tree of
# that domain's gate.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set macro_clocks {}
set macro_feeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set gate [net_driver [$pin getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$pin getMTerm] getName] has no clock gate of its own"
    }
    set clock [$gate findITerm CLK]
    set flops {}
    foreach sink [[$clock getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend flops $sink
      }
    }
    if {![llength $flops]} {
      error "no flop shares the clock of [$gate getName]"
    }
    $clock disconnect
    lappend macro_clocks $pin $gate $flops
  }
}
puts "CLOCK [expr {[llength $macro_clocks] / 3}] macro clock gates taken off the tree"

# TREE
set before [instance_names]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -max_slew 60 \
  -max_skew 40

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Each gate returns to the net that feeds the leaf buffer nearest its macro
# pin, so that its own delay stands in for that of a leaf buffer and the
# macro is clocked close to the flops around it.
foreach {pin gate flops} $macro_clocks {
  lassign [pin_location $pin] x y
  set leaf NULL
  set best_distance inf
  foreach flop $flops {
    set driver [net_driver [$flop getNet]]
    foreach driver_pin [$driver getITerms] {
      if {[$driver_pin isOutputSignal]} {
        lassign [pin_location $driver_pin] driver_x driver_y
      }
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set leaf $driver
      set best_distance $distance
    }
  }
  set feed [[$leaf findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  lappend macro_feeds $pin $gate $leaf
  puts [format "CLOCK %s on %s beside leaf %s, %.1f um away" [$gate getName] [$feed getName] [$leaf getName] \
    [microns $best_distance]]
}

# A gate is slower than a leaf buffer, so each gate then moves up the tree,
# one buffer at a time, while that brings its macro pin nearer the arrival
# at the leaf's output.
proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {pin gate leaf} $macro_feeds {
  set macro [$pin getInst]
  set pin_name [[$pin getMTerm] getName]
  set target [arrival $leaf Y]
  set error [expr {[arrival $macro $pin_name] - $target}]
  set level 0
  while {$error > 0} {
    set driver [net_driver [[$gate findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    estimate_parasitics -placement
    set next [expr {[arrival $macro $pin_name] - $target}]
    if {abs($next) >= abs($error)} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [[$driver findITerm Y] getNet]
      estimate_parasitics -placement
      break
    }
    set error $next
    incr level
  }
  puts [format "CLOCK %s/%s %.1f ps from its leaf, %d levels up" [$macro getName] $pin_name $error $level]
}

# PORT REGISTER CLOCKS
# Port delays count from the mean arrival, so the port registers' own
# arrivals set the padding that their inputs need, at SS as well as FF.
set ::clock_tree_built 1
plan_port_clocks SS

assign_load_domains $before
assign_domains $before
clear_region
detailed_placement
connect_supplies

# SCAN CHAINS BY CLOCK
restitch_scan_chains $build_dir/scan_chains_placed.txt $build_dir/scan_chains.txt

# PORT BUDGETS
# Port delays count from the mean arrival at the flops once the tree stands.
set ::clock_tree_built 1
read_flow_constraints


# SCAN ENABLE TREE
# The buffers that earlier repair strung along scan_en are taken out, and the
# net gets a tree of its own from repair_design. Loads behind an odd number
# of inverters move to one new inverter, the rest go back onto the port.
proc drop_buffer_tree {net inverted} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $name] && [llength [$inst getITerms]] <= 4} {
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
        }
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set next [expr {[string match INV* $name] ? !$inverted : $inverted}]
        lassign [drop_buffer_tree [$output getNet] $next] more_loads more_cells
        lappend loads {*}$more_loads
        lappend cells $inst {*}$more_cells
        continue
      }
    }
    lappend loads [list $iterm $inverted]
  }
  return [list $loads $cells]
}

set enable [[$block findBTerm scan_en] getNet]
lassign [drop_buffer_tree $enable 0] enable_loads enable_cells
set enable_inverted NULL
set inverted_count 0
foreach load $enable_loads {
  lassign $load iterm inverted
  if {$inverted} {
    if {$enable_inverted eq "NULL"} {
      set enable_inverted [odb::dbNet_create $block scan_en_inverted]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] scan_en_inverter]
      [$inverter findITerm A] connect $enable
      [$inverter findITerm Y] connect $enable_inverted
      set box [[$block findBTerm scan_en] getBBox]
      $inverter setLocation [expr {[$box xMax] + [dbu 2]}] [$box yMin]
      $inverter setPlacementStatus PLACED
    }
    $iterm connect $enable_inverted
    incr inverted_count
  } else {
    $iterm connect $enable
  }
}
set dropped_nets {}
foreach inst $enable_cells {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend dropped_nets [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $dropped_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "SCAN scan_en drives [llength $enable_loads] pins ($inverted_count inverted), [llength $enable_cells] old buffers removed"

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one in one
# session. Hold is repaired again on global routes and on the routed layout,
# so its margin here covers only the mean loss to global routing, about
# 0.5 ps on register paths of the 2.0 layout, and the tail is left to them.
set_opt_config -keep_logic 1
set before [instance_names]

# PORT BUFFERS
# An input that meets a gate directly (rst_n meets an AND gate) gets
# a buffer of its own, so that the port drives one known load.
foreach port [all_inputs -no_clocks] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] _} [$net getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $port] -buffer_name ${name}_port -net_name ${name}_port
    puts "PORT [$net getName] buffered"
  }
}

# Setup repair aims at the setup target of +25 ps at SS, and hold repair
# keeps it. This stage reads setup 10 to 17 ps under the routed layout on
# most paths, but only 3 ps under it on the 13 x 13 product of the packet
# sequencer's address stage, which a repair aimed at 0 here left at +18 ps
# on the routed layout. Each port
# input takes one hold cell here, and repair then leaves the inputs to the
# routed ECO through their -min delay, during setup repair too, which mends
# hold on its way. Global routes read port paths worse than both placement
# and the routed layout: padded there, 264 of 555 inputs stayed short after
# their largest hold cell, against 9 here.
set setup_margin 25
estimate_parasitics -placement
set_hold_margins 0 -80
repair_design
repair_timing -setup -skip_gate_cloning -setup_margin $setup_margin
set_hold_margins 1
# Inputs aim at 9 ps over the stage's margin, room for the ECO's input
# margin and for the move from placement estimates to routed wires. This
# stage reads the export gates' enables about 15 ps under the routed layout
# (30.9 against 45.9 ps at u_intake.clockgate$_3 in one run), so the clock
# moves for port inputs keep 15 ps less than the margin.
pad_port_inputs 9 [expr {$setup_margin - 15}]
set_hold_margins 1 -80
repair_hold $setup_margin
set_hold_margins 0
assign_load_domains $before
assign_domains $before

# LEGALISE
clear_region
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
report_stage cts
save_stage cts
