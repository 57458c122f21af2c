# PORT REGISTERS
# Registers that capture an input through buffers only, or drive an output
# through buffers only. Scan enable and test mode are constant in every mode
# that sign-off times, and the clock is no data. A register that does both,
# such as the last flop of a chain behind scan_out, counts as capturing,
# since its input's hold binds and the output is timed in shift alone.
proc is_buffer_cell {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $port in {clk scan_en test_mode}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            if {[is_buffer_cell [$inst getMaster]]} {
              set out [output_iterm $inst]
              if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}} {
              dict set found [$inst getName] [list capture $port]
            }
          }
        }
        set nets $next
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver [net_driver_iterm $net]
      while {$driver ne "NULL" && [is_buffer_cell [[$driver getInst] getMaster]]} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          set driver NULL
          break
        }
        set driver [net_driver_iterm [$input getNet]]
      }
      set name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      if {$name ne "" && [is_register [$driver getInst]] && !([dict exists $found $name] && [lindex [dict get $found $name] 0] eq "capture")} {
        dict set found $name [list launch $port]
      }
    }
  }
  return $found
}

# CLOCK ARRIVALS
# Offsets from the mean arrival at one corner, midway between early and
# late, as the port budgets count them.
proc port_clock_offsets {registers scene} {
  set sinks [::clock_arrival::sinks clk]
  if {![dict exists $sinks $scene]} {
    error "no clock arrivals at $scene"
  }
  set latency [dict create]
  dict for {pin time} [dict get $sinks $scene] {
    dict set latency [string map {\\ {}} [get_full_name $pin]] $time
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
  set offsets [dict create]
  foreach name [dict keys $registers] {
    set iterm [clock_iterm [[ord::get_db_block] findInst $name]]
    set pin [string map {\\ {}} $name/[[$iterm getMTerm] getName]]
    if {[dict exists $latency $pin]} {
      dict set offsets $name [expr {[dict get $latency $pin] - $mean}]
    }
  }
  return [list $mean $offsets]
}

# CLOCK CELLS
# The clock cells above a register, from its own driver up to the first
# clock gate or the root.
proc clock_cells_above {inst} {
  set cells {}
  set iterm [clock_iterm $inst]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [net_driver_iterm [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend cells $cell
    if {[string match ICG* [[$cell getMaster] getName]]} {
      break
    }
    set iterm [$cell findITerm A]
  }
  return $cells
}

# The registers below a clock cell, through buffers and gates.
proc registers_below {cell} {
  set found {}
  set nets [list [[output_iterm $cell] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $inst]} {
          lappend found [$inst getName]
        } elseif {[string match ICG* [$master getName]] || [is_buffer_cell $master]} {
          set out [output_iterm $inst]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Loads of a buffer go to its input net, and come back if that misses. The
# buffer is removed once the move stands.
proc bypass_clock_buffer {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[output_iterm $cell] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
      lappend loads $iterm
    }
  }
  return $loads
}

proc restore_clock_buffer {cell loads} {
  set output [[output_iterm $cell] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

proc remove_clock_buffer {cell} {
  set output [[output_iterm $cell] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# PLAN
# Each kind of port register has a band of offsets at SS and a centre. A
# register that captures an input directly is clocked as early as the band
# allows, so that its input takes one hold cell, and a launch register of an
# output near the centre. Registers behind input logic (l2w_ready into the
# burst writer) are not port registers here and keep their clock.
set port_clock_plan {capture {-25.0 5.0 -12.0} launch {-20.0 20.0 0.0}}

# Two moves: a buffer between a clock gate and its flops that serves port
# registers alone is bypassed, and a leaf buffer above port registers is made
# stronger. The leaf above a capturing gate stays here, because the gate's
# enable is timed at the gate's own clock pin, and the export gates' enables
# from exp_valid have the least setup slack of the intake. A leaf is upsized
# for other registers too only where port registers below it lie beyond
# their band, since its other registers are then as late. Each move is kept
# where it brings its port registers nearer their centre and leaves them
# inside their band.
proc port_registers_cache {} {
  return $::port_register_cache
}

proc plan_port_clocks {scene} {
  global port_clock_plan
  set registers [port_registers]
  set ::port_register_cache $registers
  lassign [port_clock_offsets $registers $scene] mean offsets
  set counts [dict create]
  dict for {name entry} $registers {
    dict incr counts [lindex $entry 0]
  }
  puts [format "PORTCLOCK %d port registers (%s), mean %.1f ps at %s" [dict size $registers] $counts $mean $scene]
  report_port_offsets $registers $offsets before

  set moves [dict create]
  dict for {name entry} $registers {
    lassign $entry kind port
    lassign [dict get $port_clock_plan $kind] low high centre
    if {![dict exists $offsets $name]} {
      continue
    }
    set offset [dict get $offsets $name]
    if {abs($offset - $centre) < 5.0} {
      continue
    }
    set cells [clock_cells_above [[ord::get_db_block] findInst $name]]
    set gated [expr {[llength $cells] && [string match ICG* [[[lindex $cells end] getMaster] getName]]}]
    if {$offset <= $centre} {
      continue
    }
    if {$gated && [llength $cells] >= 2} {
      set move [list bypass [[lindex $cells 0] getName] [expr {$offset > $high}]]
    } elseif {$gated && $kind eq "capture"} {
      continue
    } else {
      set leaf [lindex $cells 0]
      if {$gated} {
        set driver [net_driver_iterm [[[lindex $cells end] findITerm CLK] getNet]]
        set leaf [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
      }
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
      }
      set move [list upsize [$leaf getName] [expr {$offset > $high}]]
    }
    dict lappend moves $move $name
  }

  # Each move applies only where every register below it is a port register
  # of the same kind.
  set applied {}
  dict for {move names} $moves {
    lassign $move action cell_name late
    set cell [[ord::get_db_block] findInst $cell_name]
    set below [registers_below $cell]
    set exclusive 1
    foreach register $below {
      if {![dict exists $registers $register] || [lindex [dict get $registers $register] 0] ne [lindex [dict get $registers [lindex $names 0]] 0]} {
        set exclusive 0
        break
      }
    }
    if {!$exclusive && !($late && $action eq "upsize")} {
      puts "PORTCLOCK $action $cell_name skipped: it also clocks other registers"
      continue
    }
    set below [lmap register $below {expr {[dict exists $registers $register] ? $register : [continue]}}]
    if {$action eq "upsize"} {
      set old [[$cell getMaster] getName]
      $cell swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      lappend applied [list upsize $cell_name $old $below]
    } else {
      lappend applied [list bypass $cell_name [[$cell getMaster] getName] $below [bypass_clock_buffer $cell]]
    }
  }
  if {![llength $applied]} {
    puts "PORTCLOCK no move applies"
    return
  }

  # CHECK
  # A move that did not help or left its band is taken back. A bypass that
  # lands too early is tried once more as a stronger buffer. The band's
  # early edge leaves 5 ps of the window to the routed layout, which clocked
  # bypassed export flops up to 4 ps earlier than this stage's estimates.
  estimate_parasitics -placement
  lassign [port_clock_offsets $registers $scene] mean after
  set retried {}
  foreach entry $applied {
    lassign $entry action cell_name old below loads
    set cell [[ord::get_db_block] findInst $cell_name]
    if {![judge_port_move $action $cell_name $old $below $offsets $after]} {
      if {$action eq "upsize"} {
        $cell swapMaster [[ord::get_db] findMaster $old]
      } else {
        restore_clock_buffer $cell $loads
        $cell swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        lappend retried [list upsize $cell_name $old $below]
      }
    } elseif {$action eq "bypass"} {
      remove_clock_buffer $cell
    }
  }
  estimate_parasitics -placement
  lassign [port_clock_offsets $registers $scene] mean again
  if {[llength $retried]} {
    foreach entry $retried {
      lassign $entry action cell_name old below
      if {![judge_port_move $action $cell_name $old $below $offsets $again]} {
        [[ord::get_db_block] findInst $cell_name] swapMaster [[ord::get_db] findMaster $old]
      }
    }
    estimate_parasitics -placement
    lassign [port_clock_offsets $registers $scene] mean again
  }
  report_port_offsets $registers $again after
}

proc judge_port_move {action cell_name old below offsets after} {
  global port_clock_plan
  set before_distance 0.0
  set after_distance 0.0
  set inside 1
  set registers [port_registers_cache]
  foreach register $below {
    set kind [lindex [dict get $registers $register] 0]
    lassign [dict get $port_clock_plan $kind] low high centre
    set value [dict get $after $register]
    if {$kind eq "capture"} {
      set before_distance [expr {max($before_distance, [dict get $offsets $register] - $low)}]
      set after_distance [expr {max($after_distance, $value - $low)}]
    } else {
      set before_distance [expr {max($before_distance, abs([dict get $offsets $register] - $centre))}]
      set after_distance [expr {max($after_distance, abs($value - $centre))}]
    }
    if {$value < $low || $value > $high + 15.0} {
      set inside 0
    }
  }
  set kept [expr {$inside && $after_distance < $before_distance}]
  puts [format "PORTCLOCK %s %s (%s, %d registers): worst distance from the aim %.1f -> %.1f ps%s, %s" $action $cell_name \
    $old [llength $below] $before_distance $after_distance [expr {$inside ? "" : ", outside the band"}] \
    [expr {$kept ? "kept" : "taken back"}]]
  return $kept
}

proc report_port_offsets {registers offsets label} {
  set groups [dict create]
  dict for {name entry} $registers {
    lassign $entry kind port
    regsub {\[[0-9]+\]$} $port {} base
    if {[dict exists $offsets $name]} {
      dict lappend groups "$kind $base" [dict get $offsets $name]
    }
  }
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    puts [format "PORTCLOCK %s %-28s %4d registers, offset %6.1f to %6.1f ps" $label $key [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# HOLD CELLS AT PORT INPUTS
# An input whose hold slack at SS or FF is short of the aim takes exactly one
# hold cell behind the port, the smallest whose delay at FF covers the
# shortfall, in place of a chain from hold repair. The delays are the kit's
# at FF into a light load; at SS each cell gives about twice as much, which
# is what the inputs need there.
set port_hold_cells {HB1xp67_ASAP7_75t_R 12.0 HB2xp67_ASAP7_75t_R 19.0 HB3xp67_ASAP7_75t_R 26.0 HB4xp67_ASAP7_75t_R 34.0}

# The cell stands at the pin, so that the wire to the capturing register
# adds to its delay. Legalisation moves it into a row.
proc place_at_port {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pad_port_inputs {aim setup_margin} {
  global port_hold_cells
  set block [ord::get_db_block]
  set padded {}
  foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    if {$port in {scan_en test_mode}} {
      continue
    }
    set slack [get_property [get_ports $port] slack_min]
    if {$slack eq "" || abs($slack) > 1e20 || $slack >= $aim} {
      continue
    }
    if {[get_property [get_ports $port] slack_max] < $setup_margin + 40.0} {
      continue
    }
    set need [expr {$aim - $slack}]
    set chosen ""
    foreach {cell delay} $port_hold_cells {
      set chosen $cell
      if {$delay >= $need} {
        break
      }
    }
    set name hold_port_[string map {[ _ ] _} $port]
    unset_dont_use [get_lib_cells $chosen]
    insert_buffer -buffer_cell $chosen -net $port -buffer_name $name -net_name ${name}_net
    set_dont_use [get_lib_cells $chosen]
    set cell ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $chosen} {
        set cell [[$iterm getInst] getName]
      }
    }
    if {$cell eq ""} {
      error "no $chosen found behind port $port after insert_buffer"
    }
    place_at_port [$block findInst $cell] [$block findBTerm $port]
    lappend padded [list $port $cell $slack]
  }
  estimate_parasitics_again

  # Each cell grows or shrinks one size at a time while its input misses the
  # aim or its setup falls under the margin.
  set sizes [dict keys $port_hold_cells]
  set short 0
  set shortfalls {}
  foreach entry $padded {
    lassign $entry port name before
    set inst [$block findInst $name]
    for {set step 0} {$step < 3} {incr step} {
      set hold [get_property [get_ports $port] slack_min]
      set setup [get_property [get_ports $port] slack_max]
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$setup < $setup_margin && $index > 0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
      } elseif {$hold < $aim && $setup >= $setup_margin + 40.0 && $index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      } else {
        break
      }
      estimate_parasitics_again
    }
    set hold [get_property [get_ports $port] slack_min]
    if {$hold < 0} {
      incr short
    }
    if {$hold < $aim} {
      lappend shortfalls $port
    }
    puts [format "PORTHOLD %s %s hold %.1f -> %.1f setup %.1f ps" $port [[$inst getMaster] getName] $before $hold \
      [get_property [get_ports $port] slack_max]]
  }
  puts "PORTHOLD [llength $padded] inputs padded, $short still short of 0"
  if {[llength $shortfalls]} {
    speed_up_port_leaves $shortfalls $aim $setup_margin
    foreach port $shortfalls {
      if {[get_property [get_ports $port] slack_min] < 0.0} {
        grow_capture_registers $port $setup_margin
      }
    }
  }
}

# An input still short after its largest hold cell and a stronger leaf or
# gate (short of 0 at the clock tree stage, within 5 ps of its margin in the
# routed ECO) gets SDFHx4 as its capturing register, whose D pin needs about 5 ps less
# hold at SS than SDFHx1's in each Vt, if the input keeps the setup margin.
# Its larger clock pin slows the clock cell above it, so no other register
# is grown.
proc grow_capture_registers {port setup_margin} {
  set block [ord::get_db_block]
  dict for {name entry} [port_registers] {
    if {[lindex $entry 1] ne $port} {
      continue
    }
    set register [$block findInst $name]
    set old [[$register getMaster] getName]
    if {![regexp {^SDFHx[1-3]_ASAP7_75t_(R|L|SL)$} $old -> vt]} {
      continue
    }
    set hold_before [get_property [get_ports $port] slack_min]
    set setup_before [get_property [get_ports $port] slack_max]
    set status [$register getPlacementStatus]
    $register setPlacementStatus PLACED
    $register swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
    estimate_parasitics_again
    set hold_after [get_property [get_ports $port] slack_min]
    set setup_after [get_property [get_ports $port] slack_max]
    set kept [expr {$hold_after > $hold_before && $setup_after >= $setup_margin}]
    puts [format "PORTHOLD register %s for %s: %s -> SDFHx4, hold %.1f -> %.1f, setup %.1f -> %.1f ps, %s" $name $port \
      $old $hold_before $hold_after $setup_before $setup_after [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
      $register swapMaster [[ord::get_db] findMaster $old]
      $register setPlacementStatus $status
      estimate_parasitics_again
    }
  }
}

# The pins whose setup an earlier clock costs: the enables of the gates and
# the data pins of the registers below a clock cell.
proc setup_pins_below {cell} {
  set pins {}
  set nets [list [[output_iterm $cell] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          lappend pins [$inst getName]/ENA
          lappend next [[output_iterm $inst] getNet]
        } elseif {[is_buffer_cell $master]} {
          lappend next [[output_iterm $inst] getNet]
        } elseif {[is_register $inst]} {
          foreach name {D SI} {
            if {[$inst findITerm $name] ne "NULL"} {
              lappend pins [$inst getName]/$name
            }
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc worst_setup_at {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The earliest offset at SS among the port registers of a list.
proc earliest_port_register {registers names scene} {
  set port_names [lmap name $names {expr {[dict exists $registers $name] ? $name : [continue]}}]
  if {![llength $port_names]} {
    return 0.0
  }
  set subset [dict filter $registers script {name entry} {expr {$name in $port_names}}]
  lassign [port_clock_offsets $subset $scene] mean offsets
  return [tcl::mathfunc::min {*}[dict values $offsets]]
}

# Where the largest hold cell is not enough, the leaf buffer above the
# capturing register or its gate is made stronger, one leaf at a time, and
# kept only if the input gains, no port register below it comes earlier than
# the plan's early edge, and the setup slack of the gate enables and
# registers below the leaf stays above the margin, or no lower where it was
# already under it.
proc speed_up_port_leaves {ports aim setup_margin} {
  global port_clock_plan
  set early_edge [lindex [dict get $port_clock_plan capture] 0]
  set registers [port_registers]
  set leaves {}
  dict for {name entry} $registers {
    lassign $entry kind port
    if {$kind ne "capture" || $port ni $ports} {
      continue
    }
    set cells [clock_cells_above [[ord::get_db_block] findInst $name]]
    set top [lindex $cells end]
    set clock [expr {[string match ICG* [[$top getMaster] getName]] ? [$top findITerm CLK] : [$top findITerm A]}]
    if {[string match ICG* [[$top getMaster] getName]]} {
      set driver [net_driver_iterm [$clock getNet]]
      set leaf [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    } else {
      set leaf [lindex $cells 0]
    }
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict lappend leaves [$leaf getName] $port
    }
  }
  foreach name [dict keys $leaves] {
    set leaf [[ord::get_db_block] findInst $name]
    set leaf_ports [lsort -unique [dict get $leaves $name]]
    if {[tcl::mathfunc::min {*}[lmap port $leaf_ports {get_property [get_ports $port] slack_min}]] >= $aim} {
      continue
    }
    set old [[$leaf getMaster] getName]
    set checked [setup_pins_below $leaf]
    set hold_before [tcl::mathfunc::min {*}[lmap port $leaf_ports {get_property [get_ports $port] slack_min}]]
    set setup_before [worst_setup_at $checked]
    $leaf swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    estimate_parasitics_again
    set hold_after [tcl::mathfunc::min {*}[lmap port $leaf_ports {get_property [get_ports $port] slack_min}]]
    set setup_after [worst_setup_at $checked]
    set earliest [earliest_port_register $registers [registers_below $leaf] SS]
    set kept [expr {$hold_after > $hold_before && $setup_after >= min($setup_before, $setup_margin) && $earliest >= $early_edge}]
    puts [format "PORTHOLD leaf %s %s -> BUFx16f for %d inputs: hold %.1f -> %.1f, setup below it %.1f -> %.1f ps, earliest port register %.1f ps, %s" \
      $name $old [llength $leaf_ports] $hold_before $hold_after $setup_before $setup_after $earliest \
      [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
      $leaf swapMaster [[ord::get_db] findMaster $old]
      estimate_parasitics_again
    }
  }
}

# An input within 5 ps of its hold margin on the routed layout first takes
# the next size of its own hold cell, because hold repair pads every
# endpoint that close with a cell of its own. Where that cell is the
# largest, the gate that clocks its register directly becomes ICGx5p33DC,
# whose output comes about 8 ps sooner at SS and whose enable needs about
# 45 ps more setup, if the enable and the registers below keep the margin,
# and else the register grows. A cell changed and then put back keeps its
# placement status, so that the ECO's locked cells stay where they are.
proc grow_port_hold_cells {setup_margin register_aim} {
  global port_hold_cells
  set sizes [dict keys $port_hold_cells]
  set block [ord::get_db_block]
  set grown 0
  foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    if {$port in {scan_en test_mode}} {
      continue
    }
    set cell NULL
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $sizes} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "NULL"} {
      continue
    }
    set before [get_property [get_ports $port] slack_min]
    while {[get_property [get_ports $port] slack_min] < 5.0} {
      set index [lsearch $sizes [[$cell getMaster] getName]]
      if {$index >= [llength $sizes] - 1} {
        break
      }
      $cell setPlacementStatus PLACED
      $cell swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    }
    if {[get_property [get_ports $port] slack_min] < 5.0} {
      speed_up_capture_gates $port $setup_margin
    }
    if {[get_property [get_ports $port] slack_min] < $register_aim} {
      grow_capture_registers $port $setup_margin
    }
    if {[get_property [get_ports $port] slack_min] != $before} {
      puts [format "PORTHOLD %s %s now %s: hold %.1f -> %.1f ps" $port [$cell getName] [[$cell getMaster] getName] \
        $before [get_property [get_ports $port] slack_min]]
      incr grown
    }
  }
  puts "PORTHOLD $grown port hold cells grown"
}

proc speed_up_capture_gates {port setup_margin} {
  set block [ord::get_db_block]
  dict for {name entry} [port_registers] {
    if {[lindex $entry 1] ne $port} {
      continue
    }
    set cells [clock_cells_above [$block findInst $name]]
    set gate [lindex $cells 0]
    set old [[$gate getMaster] getName]
    if {[llength $cells] != 1 || ![regexp {^ICGx[1-4]_ASAP7_75t_R$} $old]} {
      continue
    }
    set checked [concat [list [$gate getName]/ENA] [setup_pins_below $gate]]
    set hold_before [get_property [get_ports $port] slack_min]
    set setup_before [worst_setup_at $checked]
    set status [$gate getPlacementStatus]
    $gate setPlacementStatus PLACED
    $gate swapMaster [[ord::get_db] findMaster ICGx5p33DC_ASAP7_75t_R]
    set hold_after [get_property [get_ports $port] slack_min]
    set setup_after [worst_setup_at $checked]
    set kept [expr {$hold_after > $hold_before && $setup_after >= $setup_margin}]
    puts [format "PORTHOLD gate %s for %s: hold %.1f -> %.1f, setup %.1f -> %.1f ps, %s" [$gate getName] $port \
      $hold_before $hold_after $setup_before $setup_after [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
      $gate swapMaster [[ord::get_db] findMaster $old]
      $gate setPlacementStatus $status
    }
  }
}

# WINDOW ON THE ROUTED LAYOUT
# The clock tree stage's estimates put some bypassed export flops 8 to 22 ps
# later than the routed layout does. A port register beyond the window's
# inner edge at SS moves back inside it here, by the size of the buffer that
# drives its clock pin: smaller where it is early, larger where it is late,
# the first size that brings it inside or else the one that comes nearest.
# Hold repair follows, with the routed wires.
set slower_clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set faster_clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc port_window_misses {edge} {
  set registers [port_registers]
  lassign [port_clock_offsets $registers SS] mean offsets
  return [dict filter $offsets script {name offset} {expr {abs($offset) > $edge}}]
}

proc worst_port_offset {subset} {
  lassign [port_clock_offsets $subset SS] mean offsets
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

proc fit_port_window {edge} {
  global slower_clock_buffers faster_clock_buffers
  set block [ord::get_db_block]
  set registers [port_registers]
  set buffers [dict create]
  dict for {name offset} [port_window_misses $edge] {
    set driver [lindex [clock_cells_above [$block findInst $name]] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "PORTCLOCK %s %.1f ps from the mean at SS, and its clock driver is no buffer" $name $offset]
      continue
    }
    dict lappend buffers [$driver getName] [list $name $offset]
  }
  dict for {buffer_name entries} $buffers {
    set buffer [$block findInst $buffer_name]
    set old [[$buffer getMaster] getName]
    set names [lmap entry $entries {lindex $entry 0}]
    set subset [dict filter $registers script {name entry} {expr {$name in $names}}]
    set first [worst_port_offset $subset]
    set candidates [expr {[lindex $entries 0 1] < 0 ? $slower_clock_buffers : $faster_clock_buffers}]
    set best $old
    set best_offset $first
    foreach master $candidates {
      if {$master eq $old} {
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set offset [worst_port_offset $subset]
      if {$offset < $best_offset} {
        set best $master
        set best_offset $offset
      }
      if {$offset <= $edge} {
        break
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $old} {
      $buffer setPlacementStatus PLACED
    }
    puts [format "PORTCLOCK %s %s -> %s for %d port registers: %.1f -> %.1f ps from the mean at SS" $buffer_name $old \
      $best [llength $names] $first $best_offset]
  }
}

# LATE CAPTURES ON THE ROUTED LAYOUT
# An end under the setup margin whose register sits on a leaf buffer takes a
# later clock from a smaller leaf, the first size that brings it to the
# margin or else the one that gains it most, where the registers on that leaf
# keep the margin on the paths they launch. Leaves of port registers keep
# their window. Hold repair follows.
proc delay_late_captures {setup_margin} {
  global slower_clock_buffers
  set block [ord::get_db_block]
  set ports [port_registers]
  set done {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 20 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set register [$block findInst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
    if {$register eq "NULL" || ![is_register $register]} {
      continue
    }
    set leaf [lindex [clock_cells_above $register] 0]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [$leaf getName] in $done} {
      continue
    }
    lappend done [$leaf getName]
    set below [registers_below $leaf]
    if {[llength [lmap name $below {expr {[dict exists $ports $name] ? $name : [continue]}}]]} {
      puts [format "LATECAPTURE %s: leaf %s also clocks port registers" $endpoint [$leaf getName]]
      continue
    }
    set outputs {}
    foreach name $below {
      set output [output_iterm [$block findInst $name]]
      if {$output ne "NULL"} {
        lappend outputs $name/[[$output getMTerm] getName]
      }
    }
    set old [[$leaf getMaster] getName]
    set start [get_property [get_pins $endpoint] slack_max]
    set launch_start [worst_setup_at $outputs]
    set best $old
    set best_slack $start
    foreach master [lrange $slower_clock_buffers [expr {[lsearch $slower_clock_buffers $old] + 1}] end] {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      set slack [get_property [get_pins $endpoint] slack_max]
      set launch [worst_setup_at $outputs]
      if {$slack > $best_slack && $launch >= min($launch_start, $setup_margin)} {
        set best $master
        set best_slack $slack
      }
      if {$best eq $master && $slack >= $setup_margin} {
        break
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $old} {
      $leaf setPlacementStatus PLACED
    }
    puts [format "LATECAPTURE %s: leaf %s %s -> %s, setup %.1f -> %.1f ps, paths from its %d registers %.1f ps" \
      $endpoint [$leaf getName] $old $best $start $best_slack [llength $below] [worst_setup_at $outputs]]
  }
}
