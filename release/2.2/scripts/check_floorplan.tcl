source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan_restitch.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 - 1e-4 && $ay0 >= $by0 - 1e-4 && $ax1 <= $bx1 + 1e-4 && $ay1 <= $by1 + 1e-4}]
}

lassign [core_box] core_left core_bottom core_right core_top
set die [box_of [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# OUTLINE
# The die is 3:2, and cells, taps and macros fill 54% of the core, within a
# point, once the design is routed. Before the tree and the final repair the
# share sits lower, by up to the growth that the floorplan allows for.
set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
if {abs($ratio - 1.5) > 0.001} {
  fail "die is [format %.2f $ratio]:1, not 3:2"
} else {
  pass "die 3:2"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set share [expr {$area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set lowest [expr {$routed ? $utilisation - 0.01 : $utilisation / (1 + $growth) - 0.01}]
set highest [expr {$routed ? $utilisation + 0.01 : $utilisation + 0.02}]
if {$share < $lowest || $share > $highest} {
  fail "utilisation [format %.1f [expr {100 * $share}]]% is not near [expr {round(100 * $utilisation)}]%"
} else {
  pass "utilisation [format %.1f [expr {100 * $share}]]%"
}

# MACROS
# The macros' pins lie along one side edge on M4, and only R0 and MY keep
# that edge upright and facing a channel.
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is placed [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {![inside [box_of [$inst getBBox]] [core_box]]} {
    fail "macro [$inst getName] leaves the core"
  }
}
if {$macros != 12} {
  fail "$macros macros, not 12"
} else {
  pass "12 macros in R0 or MY"
}

# PINS
proc edge_of {bterm} {
  global die_left die_bottom die_right die_top
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_of $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      if {abs($y1 - $die_top) < 1e-3} {
        return [list north $layer]
      } elseif {abs($y0 - $die_bottom) < 1e-3} {
        return [list south $layer]
      } elseif {abs($x0 - $die_left) < 1e-3} {
        return [list west $layer]
      } elseif {abs($x1 - $die_right) < 1e-3} {
        return [list east $layer]
      }
    }
  }
  return {none none}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match exp_* $name]} {
    set want {north {M5}}
  } elseif {[string match l2w_* $name]} {
    set want {south {M5}}
  } else {
    set want {west {M4 M6}}
  }
  lassign [edge_of $bterm] edge layer
  if {$edge ne [lindex $want 0] || $layer ni [lindex $want 1]} {
    fail "pin $name on $edge $layer, wants [lindex $want 0] [join [lindex $want 1] /]"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "pins on their edges and layers"
}

# REGION
# The region holds its group and nothing else. Its top and bottom edges lie
# on VSS rails, and no row runs into the keep-out beside its side edges.
set region [$block findRegion $region_name]
if {$region eq "NULL"} {
  fail "no region $region_name"
} else {
  set group [$block findGroup $region_name]
  set region_box [box_of [lindex [$region getBoundaries] 0]]
  lassign $region_box left bottom right top
  set prefix [dcc_prefix]
  set outside 0
  set intruders 0
  set strays 0
  set members 0
  foreach inst [$block getInsts] {
    set box [box_of [$inst getBBox]]
    set member [expr {$group ne "NULL" && [$inst getGroup] eq $group}]
    set named [expr {[string first $prefix [$inst getName]] == 0}]
    if {$named && !$member} {
      incr strays
      if {$strays <= 10} {
        fail "[$inst getName] of the domain is not in group $region_name"
      }
    }
    if {$member} {
      incr members
      if {![inside $box $region_box]} {
        incr outside
        if {$outside <= 10} {
          fail "[$inst getName] of the domain lies outside the region"
        }
      }
    } elseif {[overlaps $box $region_box]} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] of the default domain lies in the region"
      }
    }
  }
  if {!$outside && !$intruders && !$strays} {
    pass "region $region_name holds its $members cells and no other"
  }

  foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    lassign $box x0 y0 x1 y1
    if {abs($y0 - $bottom) < 1e-3 && $x0 >= $left - 1e-3 && $x1 <= $right + 1e-3 && [$row getOrient] ne "R0"} {
      fail "bottom row of the region is [$row getOrient], so its lower rail is not VSS"
    }
    if {abs($y1 - $top) < 1e-3 && $x0 >= $left - 1e-3 && $x1 <= $right + 1e-3 && [$row getOrient] ne "MX"} {
      fail "top row of the region is [$row getOrient], so its upper rail is not VSS"
    }
    foreach strip [list [list [expr {$left - $region_keepout}] $bottom $left $top] \
                        [list $right $bottom [expr {$right + $region_keepout}] $top]] {
      if {[overlaps $box $strip]} {
        fail "row [$row getName] runs into the keep-out at x [format %.3f [lindex $strip 0]]"
      }
    }
  }

  # A gate outside the region that reads only the region's signals and feeds
  # the region back is logic of the domain that lost its place, as when
  # synthesis moves it over the domain's border.
  set driven_from_region [dict create]
  set read_in_region [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set source 0
    set sink 0
    foreach pin [$net getITerms] {
      set inside [expr {[[$pin getInst] getGroup] eq $group}]
      if {[$pin isOutputSignal]} {
        set source $inside
      } elseif {$inside && [$pin isInputSignal]} {
        set sink 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set source 0
    }
    dict set driven_from_region [$net getName] $source
    dict set read_in_region [$net getName] $sink
  }
  set escaped 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq $group || [[$inst getMaster] isBlock]} {
      continue
    }
    set from_region 0
    set from_elsewhere 0
    set to_region 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[dict get $driven_from_region [$net getName]]} {
          incr from_region
        } else {
          incr from_elsewhere
        }
      } elseif {[$iterm isOutputSignal] && [dict get $read_in_region [$net getName]]} {
        incr to_region
      }
    }
    if {$from_region && !$from_elsewhere && $to_region} {
      incr escaped
      if {$escaped <= 10} {
        fail "[$inst getName] outside the region reads only the region and feeds it back"
      }
    }
  }
  if {$escaped} {
    fail "$escaped gates of the region's logic stand outside it"
  } else {
    pass "no logic of the region outside it"
  }

  set supply_errors 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} {
      continue
    }
    set want [expr {$group ne "NULL" && [$inst getGroup] eq $group ? "VDD_DCC" : "VDD"}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $want} {
      incr supply_errors
      if {$supply_errors <= 10} {
        fail "[$inst getName] is not supplied from $want"
      }
    }
  }
  if {!$supply_errors} {
    pass "every cell on its domain's supply"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in through SI and QN of its flops, past repair
# buffers and inverter pairs, to scan_out, where the region's chains pass the
# A input of their clamp gate; chains 0 to 5 stay in the default domain, 6 and 7 in
# the region, and chains of one domain differ in length by one flop at most.
proc next_stage {net} {
  set seen {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend seen [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend seen [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] || ([string match NOR2* $master] && [[$iterm getMTerm] getName] eq "A")} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend front [$pin getNet]
          }
        }
      }
    }
  }
  return $seen
}

# Spare flops stay off the chains until a metal change uses them.
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flop_count
  }
}
set chained [dict create]
array set lengths {default {} dcc {}}
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain < 6 ? "default" : "dcc"}]
  set traced($chain) {}
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set last "scan_in\[$chain\]"
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      set names {}
      foreach item $next {
        lappend names [expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}]
      }
      fail "chain $chain splits or stops after $length flops at $last (next: $names)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      set ended 1
      break
    }
    if {[dict exists $chained [$object getName]]} {
      fail "[$object getName] sits in two chains"
      break
    }
    dict set chained [$object getName] $chain
    set in_region [expr {[$object getGroup] ne "NULL" && [[$object getGroup] getName] eq $region_name}]
    if {$in_region != ($domain eq "dcc")} {
      fail "chain $chain of the $domain domain crosses into [$object getName]"
    }
    incr length
    lappend traced($chain) [$object getName]
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  if {$ended} {
    lappend lengths($domain) $length
  }
}
foreach domain {default dcc} {
  if {[llength $lengths($domain)] && [tcl::mathfunc::max {*}$lengths($domain)] - [tcl::mathfunc::min {*}$lengths($domain)] > 1} {
    fail "chains of the $domain domain are not balanced: $lengths($domain)"
  }
}
if {[dict size $chained] != $flop_count} {
  fail "[dict size $chained] of $flop_count scan flops are on a chain"
} elseif {[llength $lengths(default)] == 6 && [llength $lengths(dcc)] == 2} {
  pass "8 chains over $flop_count flops, lengths $lengths(default) and $lengths(dcc)"
}

# CHAIN ORDER
# The order traced from each scan input must be that of the chain order file,
# which goes to the chip with the layout.
if {![info exists ::env(CHECK_CHAINS)]} {
  fail "no chain order file given in CHECK_CHAINS"
} elseif {[catch {read_chain_order $::env(CHECK_CHAINS)} listed]} {
  fail "chain order file: $listed"
} else {
  set differences 0
  for {set chain 0} {$chain < 8} {incr chain} {
    if {![dict exists $listed $chain]} {
      fail "chain $chain is missing from the chain order file"
      incr differences
      continue
    }
    set domain [expr {$chain < 6 ? "default" : "dcc"}]
    if {[dict get $listed $chain domain] ne $domain} {
      fail "chain $chain is of the [dict get $listed $chain domain] domain in the chain order file"
      incr differences
    }
    set members [dict get $listed $chain members]
    set count [expr {max([llength $members], [llength $traced($chain)])}]
    for {set index 0} {$index < $count} {incr index} {
      set in_layout [lindex $traced($chain) $index]
      set in_file [lindex $members $index]
      if {$in_layout ne $in_file} {
        fail "chain $chain: flop [expr {$index + 1}] is [expr {$in_layout eq "" ? "missing" : $in_layout}] in the layout\
          and [expr {$in_file eq "" ? "missing" : $in_file}] in the chain order file"
        incr differences
        break
      }
    }
  }
  foreach chain [dict keys $listed] {
    if {$chain >= 8} {
      fail "chain order file lists a chain $chain"
      incr differences
    }
  }
  if {!$differences} {
    pass "chains in the order of [file tail $::env(CHECK_CHAINS)]"
  }
}

# CLOCK GATE TEST ENABLES
# Every clock gate opens in shift: its test enable comes from scan_en, at
# most through buffers or the RTL's own logic, never from a tie or nothing.
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  set source none
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set source [expr {$net eq $scan_enable ? "scan_en" : "port"}]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      set source tie
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      set source logic
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source ni {scan_en logic}} {
    incr tied
    if {$tied <= 10} {
      fail "clock gate [$inst getName] takes its test enable from [expr {$source eq "none" ? "nothing" : "a $source"}]"
    }
  }
}
if {!$tied} {
  pass "$gates clock gates open under scan_en"
}

# LAYERS
# Signals stay on M7 and below, supply on M9 and below, in the layout and in
# the router settings of the flow.
set limits [open [file join [file dirname [info script]] .. signoff gbuffer_writer.limits.toml]]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9])"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> top_supply_layer
set tech [$block getTech]
set top_signal [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]
set setup [open [file join [file dirname [info script]] .. flow setup.tcl]]
set text [read $setup]
close $setup
foreach kind {signal clock} {
  if {![regexp -- "-$kind M\[0-9\]-(M\[0-9\])" $text -> highest]} {
    fail "the flow sets no $kind routing layers"
  } elseif {[[$tech findLayer $highest] getRoutingLevel] > $top_signal} {
    fail "the flow routes $kind nets up to $highest"
  }
}
set high 0
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$special ? $top_supply : $top_signal}]
  foreach wire [concat [$net getSWires]] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? "NULL" : [$box getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        incr high
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$special} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high shapes above their top layer ($top_layer signal, $top_supply_layer supply)"
} else {
  pass "signals on $top_layer and below, supply on $top_supply_layer and below"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
exit 0
