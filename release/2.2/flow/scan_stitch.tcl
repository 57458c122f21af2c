source [file join [file dirname [info script]] setup.tcl]

open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set region_group [$block findGroup $region_name]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# Each domain's flops are cut by height into strips of equal count, one strip
# a chain, so chains 0 to 5 share the default domain and 6 and 7 the region.
# A chain runs east and west in turn along an even number of bands of about
# 5.4 um, so that it starts and ends at the west end of its strip, nearest the
# scan pins.
proc by_height {a b} {
  set difference [expr {[lindex $a 2] - [lindex $b 2]}]
  return [expr {$difference ? $difference : [lindex $a 1] - [lindex $b 1]}]
}

proc by_band {a b} {
  set difference [expr {[lindex $a 3] - [lindex $b 3]}]
  if {$difference} {
    return $difference
  }
  return [expr {[lindex $a 3] % 2 ? [lindex $b 1] - [lindex $a 1] : [lindex $a 1] - [lindex $b 1]}]
}

proc boustrophedon {flops} {
  set low [lindex [lsort -integer -index 2 $flops] 0 2]
  set high [lindex [lsort -integer -index 2 $flops] end 2]
  set bands [expr {2 * max(1, round(($high - $low) / double([dbu 10.8])))}]
  set band_height [expr {max(1.0, ($high - $low + 1) / double($bands))}]
  set banded {}
  foreach flop $flops {
    lappend banded [list {*}$flop [expr {min($bands - 1, int(([lindex $flop 2] - $low) / $band_height))}]]
  }
  return [lsort -command by_band $banded]
}

set flops(default) {}
set flops(dcc) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [expr {[$inst getGroup] eq $region_group ? "dcc" : "default"}]
  lappend flops($domain) [list [$inst getName] {*}[centre $inst]]
}

set chains {}
foreach {domain first count} {default 0 6 dcc 6 2} {
  set order [lsort -command by_height $flops($domain)]
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$total * $index / $count}]
    set end [expr {$total * ($index + 1) / $count - 1}]
    lappend chains [expr {$first + $index}] $domain [boustrophedon [lrange $order $start $end]]
  }
}

# SCAN OUTPUTS
# The tie that synthesis left on each scan output goes, with any buffer in
# front of it.
proc drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    set busy 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          drop_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# CLAMP
# Scan outputs of the region leave through a NOR gate that is closed outside
# test mode, so that they never float while the domain is off and never show a
# flop of the region that no reset has reached. In test mode the clamps are
# open and the domain is powered. The gate inverts the chain once more, as
# every flop does.
set test_mode_low [odb::dbNet_create $block scan_clamp_test_mode_n]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_clamp_test_inverter]
[$inverter findITerm A] connect [port_net test_mode]
[$inverter findITerm Y] connect $test_mode_low
set test_mode_pin [[$block findBTerm test_mode] getBBox]
$inverter setLocation [expr {[$test_mode_pin xMax] + 2000}] [$test_mode_pin yMin]
$inverter setPlacementStatus PLACED
set clamp_closed $test_mode_low

# STITCH
set scan_enable [port_net scan_en]
set file [open $build_dir/scan_chains_placed.txt w]
foreach {chain domain members} $chains {
  set previous [port_net scan_in\[$chain\]]
  foreach member $members {
    set flop [$block findInst [lindex $member 0]]
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_tail_$chain"]
      [$flop findITerm QN] connect $previous
    }
  }

  set output [port_net scan_out\[$chain\]]
  drop_driver $output
  if {$domain eq "dcc"} {
    set gate [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t_R] scan_clamp_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $clamp_closed
  } else {
    set gate [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    [$gate findITerm A] connect $previous
  }
  [$gate findITerm Y] connect $output
  lassign [centre $flop] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $file "chain $chain $domain [llength $members] [lindex $members 0 0] [lindex $members end 0]"
  foreach member $members {
    puts $file "  [lindex $member 0]"
  }
  puts "SCAN chain $chain $domain [llength $members] flops"
}
close $file

foreach name {scan_tie_default scan_tie_dcc} {
  set tie [$block findInst $name]
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] != 1} {
    error "$name still drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

connect_supplies
save_stage scan_stitch
