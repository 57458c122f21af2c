source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage detail_place {SS FF}
set block [ord::get_db_block]
read_flow_constraints
set_wire_model
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins come off the net now and return
# after the tree is built. For each macro the flops that shared its clock are
# kept, so that a macro behind the DCC clock gate returns to that gate's tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin [[$iterm getNet] getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend flops $pin
      }
    }
    lappend pins $iterm
  }
  if {![llength $flops]} {
    error "no flop shares the clock of [$inst getName]"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend macro_clocks $inst $pins $flops
}
puts "CLOCK [expr {[llength $macro_clocks] / 3}] macros taken off the tree"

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

# Each clock pin of the SRAMs loads 25 fF, as much as seventy flops, so a
# leaf buffer that took them on would slow all its flops. Each macro gets a
# BUFx12 of its own instead, fed from the net that feeds the nearest leaf
# buffer of its clock, and stands beside the macro's clock pins. Its delay is
# close to that of a leaf buffer with its flops.
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {inst pins flops} $macro_clocks {
  lassign [pin_location [lindex $pins 0]] x y
  set leaf NULL
  set best_distance inf
  foreach flop $flops {
    foreach pin [[$flop getNet] getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      lassign [pin_location $pin] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set leaf [$pin getInst]
        set best_distance $distance
      }
    }
  }
  set feed NULL
  foreach pin [$leaf getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set feed [$pin getNet]
    }
  }
  set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [$inst getBBox]
  set halo [dbu [expr {$macro_halo + 0.3}]]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $buffer
  }
  puts [format "CLOCK %s on %s beside leaf %s, %.1f um away" [$inst getName] [$net getName] [$leaf getName] \
    [microns $best_distance]]
}

assign_load_domains $before
assign_domains $before
clear_region
detailed_placement
connect_supplies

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
# session. The hold margin covers the extraction that follows routing.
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

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin 5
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
