# CHAIN ORDER FILE
# Each chain opens with a line "chain N DOMAIN LENGTH FIRST LAST", followed by
# one line for each flop from scan_in to scan_out, indented by two spaces.
proc read_chain_order {path} {
  if {![file exists $path]} {
    error "no chain order file $path"
  }
  set file [open $path]
  set chains [dict create]
  set chain ""
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^chain ([0-9]+) (default|dcc) ([0-9]+) (\S+) (\S+)$} $line -> chain domain length first last]} {
      dict set chains $chain [dict create domain $domain length $length first $first last $last members {}]
    } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict with chains $chain {
        lappend members $name
      }
    } else {
      close $file
      error "$path line $number cannot be read: $line"
    }
  }
  close $file
  dict for {chain fields} $chains {
    dict with fields {
      if {[llength $members] != $length || [lindex $members 0] ne $first || [lindex $members end] ne $last} {
        error "$path: chain $chain lists [llength $members] flops under a header of $length from $first to $last"
      }
    }
  }
  return $chains
}

proc write_chain_order {path chains} {
  set file [open $path w]
  dict for {chain fields} $chains {
    dict with fields {
      puts $file "chain $chain $domain [llength $members] [lindex $members 0] [lindex $members end]"
      foreach name $members {
        puts $file "  $name"
      }
    }
  }
  close $file
}

# TRACE
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The flops and scan outputs that a net reaches through repair buffers,
# inverters and the A input of a clamp gate.
proc scan_loads {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] || ([string match NOR2* $master] && $pin eq "A")} {
        set output [inst_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain splits or stops after [llength $members] flops"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $object"
      }
      return $members
    }
    lappend members [$object getName]
    set net [[$object findITerm QN] getNet]
  }
}

# CLOCK GROUPS
# A flop's leaf is the cell that drives its clock pin, and its gate the first
# clock gate above it in the tree. A flop with no gate above it is free.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf ""
  set gate ""
  while {$net ne "NULL"} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$leaf eq ""} {
    set leaf clock_port
  }
  return [list $gate $leaf]
}

proc flop_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [flop_centre $a] ax ay
  lassign [flop_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Stitches across gates and across leaves, and the stitch wire in um.
proc chain_figures {members groups} {
  set gates 0
  set leaves 0
  set length 0
  set previous {}
  foreach name $members {
    lassign [dict get $groups $name] gate leaf
    lassign [flop_centre $name] x y
    if {[llength $previous]} {
      lassign $previous previous_gate previous_leaf previous_x previous_y
      incr gates [expr {$gate ne $previous_gate}]
      incr leaves [expr {$leaf ne $previous_leaf}]
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $gate $leaf $x $y]
  }
  return [list $gates $leaves [microns $length]]
}

# Sorts names into groups by key, and the groups by the median position of
# their members in the list. Each group keeps the order of the list. The
# median keeps a group with a few far members in its main band, and on the
# 2.0 layout gave 30% less stitch wire than the mean.
proc order_groups {names keys} {
  set members [dict create]
  set positions [dict create]
  set position 0
  foreach name $names {
    set key [dict get $keys $name]
    dict lappend members $key $name
    dict lappend positions $key $position
    incr position
  }
  set ranked {}
  dict for {key group} $positions {
    set count [llength $group]
    set median [expr {([lindex $group [expr {($count - 1) / 2}]] + [lindex $group [expr {$count / 2}]]) / 2.0}]
    lappend ranked [list $key $median]
  }
  set groups {}
  foreach item [lsort -real -index 1 $ranked] {
    lappend groups [dict get $members [lindex $item 0]]
  }
  return $groups
}

# SCAN CONNECTIONS
# Buffers and inverters that drove only the old scan connection go, and those
# before them that then drive nothing.
proc drop_unloaded {net} {
  set dropped 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [driver_pin $net]
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
  return $dropped
}

# The scan output buffer of a chain of the default domain, or the clamp gate
# of one in the region, wherever repair left it. Repair may have replaced the
# buffer by pairs of inverters, and then the first of them takes the chain.
proc scan_output_pin {chain domain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set inverted 0
  set first NULL
  while {1} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {!$inverted && ($domain eq "default" && [regexp {^(BUF|HB)} $master] || $domain eq "dcc" && [string match NOR2* $master])} {
      return [$inst findITerm A]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {!$inverted && $domain eq "default" && $first ne "NULL"} {
      return $first
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "scan_out\[$chain\] is driven by [$inst getName] ($master)"
    }
    set first [$inst findITerm A]
    set net [$first getNet]
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

# RESTITCH
# Each chain keeps its flops and visits the flops of one clock gate, or the
# free flops of one leaf, one after another. A gate's flops go by leaf. Groups
# follow the chain's placed order, so that the chain keeps to its bands.
proc restitch_scan_chains {placed_file order_file} {
  set block [ord::get_db_block]
  set placed [read_chain_order $placed_file]
  set chains [dict create]
  set old_nets {}
  array set total {flops 0 groups 0 gates_before 0 gates_after 0 leaves_before 0 leaves_after 0 moved 0}
  dict for {chain fields} $placed {
    set present [dict get $fields members]
    set domain [dict get $fields domain]
    if {[trace_chain $chain] ne $present} {
      error "chain $chain in the layout differs from $placed_file"
    }

    set groups [dict create]
    set gate_keys [dict create]
    set leaf_keys [dict create]
    set predecessor [dict create]
    set previous ""
    foreach name $present {
      lassign [clock_group [$block findInst $name]] gate leaf
      dict set groups $name [list $gate $leaf]
      dict set gate_keys $name [expr {$gate ne "" ? "gate $gate" : "leaf $leaf"}]
      dict set leaf_keys $name $leaf
      dict set predecessor $name $previous
      set previous $name
    }

    # A group runs backwards where its last flop lies nearer the one before.
    set order {}
    foreach group [order_groups $present $gate_keys] {
      set run {}
      foreach leaf_group [order_groups $group $leaf_keys] {
        lappend run {*}$leaf_group
      }
      if {[llength $order] && [distance [lindex $order end] [lindex $run end]] < [distance [lindex $order end] [lindex $run 0]]} {
        set run [lreverse $run]
      }
      lappend order {*}$run
    }

    # Stitches that the new order keeps are left as repair built them.
    set previous ""
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set moved 0
    foreach name $order {
      set flop [$block findInst $name]
      if {[dict get $predecessor $name] ne $previous} {
        lappend old_nets [reconnect [$flop findITerm SI] $previous_net]
        incr moved
      }
      set previous $name
      set previous_net [[$flop findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        error "$name has no net on QN"
      }
    }
    if {[lindex $order end] ne [lindex $present end]} {
      lappend old_nets [reconnect [scan_output_pin $chain $domain] $previous_net]
    }

    lassign [chain_figures $present $groups] gates_before leaves_before wire_before
    lassign [chain_figures $order $groups] gates_after leaves_after wire_after
    set group_count [llength [lsort -unique [dict values $gate_keys]]]
    puts [format "SCAN chain %d %s: %d flops in %d groups, stitches across gates %d to %d,\
      across leaves %d to %d, stitch wire %.0f to %.0f um, %d scan inputs moved" \
      $chain $domain [llength $order] $group_count $gates_before $gates_after \
      $leaves_before $leaves_after $wire_before $wire_after $moved]
    foreach {key value} [list flops [llength $order] groups $group_count gates_before $gates_before \
      gates_after $gates_after leaves_before $leaves_before leaves_after $leaves_after moved $moved] {
      incr total($key) $value
    }
    dict set chains $chain [dict create domain $domain members $order]
  }

  set dropped 0
  foreach net $old_nets {
    incr dropped [drop_unloaded $net]
  }
  puts "SCAN $total(flops) flops in $total(groups) groups, stitches across gates $total(gates_before) to\
    $total(gates_after), across leaves $total(leaves_before) to $total(leaves_after), $total(moved) scan\
    inputs moved, $dropped old scan buffers removed"

  dict for {chain fields} $chains {
    if {[trace_chain $chain] ne [dict get $fields members]} {
      error "chain $chain in the layout differs from its new order"
    }
  }
  write_chain_order $order_file $chains
}
