source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set region_group [$block findGroup $region_name]

# TIES
# Until the chains are stitched, SE and SI of every scan flop hold a constant
# low from a tie cell in the flop's own domain.
proc make_tie {name group} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm L] connect $net
  if {$group ne "NULL"} {
    $group addInst $tie
  }
  return $net
}
set tie_net(default) [make_tie scan_tie_default NULL]
set tie_net(dcc) [make_tie scan_tie_dcc $region_group]

# SWAP
# Each plain flop is replaced by the scan flop of its drive and threshold,
# under its own name and in its own group. The kit's scan flop has QN only,
# like the flops that synthesis is told to use, so the logic around it stays
# as it is. The masters differ in pin count, so the instance is made anew.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      lappend refused "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} {
    lappend refused "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  set domain [expr {$group eq $region_group ? "dcc" : "default"}]
  [$flop findITerm SE] connect $tie_net($domain)
  [$flop findITerm SI] connect $tie_net($domain)
  incr swapped
}
if {[llength $refused]} {
  error "flops without a scan twin: [lrange $refused 0 9] ([llength $refused] in all)"
}
puts "SCAN $swapped flops swapped"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Each of
# them takes scan_en instead, as the RTL's gates do, so that shift clocks
# every flop behind them. A tie left without loads goes.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set joined {}
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm SE]
  if {![tied $enable]} {
    continue
  }
  set net [$enable getNet]
  if {$net ne "NULL" && [net_driver $net] ne "NULL"} {
    lappend ties [net_driver $net]
  }
  $enable disconnect
  $enable connect $scan_enable
  lappend joined $inst
}
set removed 0
foreach tie [lsort -unique $ties] {
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
set still_tied 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [tied [$inst findITerm SE]]} {
    incr still_tied
  }
}
if {$still_tied} {
  error "$still_tied clock gates still have a tied test enable"
}
set in_region 0
foreach inst $joined {
  if {[$inst getGroup] eq $region_group} {
    incr in_region
  }
}
puts "SCAN [llength $joined] of $gates clock gates take scan_en ($in_region in region $region_name), $removed ties removed"

connect_supplies
save_stage scan_swap
