set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set top gbuffer_writer

# LIBRARIES
# Timing is judged at the slow corner. Power for the drop estimate is taken
# at the typical one, as sign-off does.
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28}

proc liberty_files {corner} {
  global platform macro_masters
  set files {}
  foreach vt {R L SL} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      regexp {^([A-Z]+)_(.*)$} $group -> family date
      lappend files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date
    }
  }
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

# From the clock tree on, repair sees the slow corner for setup and the fast
# one for hold in one session. The macros' one typical view serves both.
proc read_libraries {{corners SS}} {
  global platform cell_lefs macro_masters
  set ::corners $corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {[llength $corners] == 1} {
    foreach lib [liberty_files $corners] {
      read_liberty $lib
    }
    return
  }
  # The timer times only the arcs of the first library read for a cell, and
  # maps the later corners onto them. The FF libraries of the RVT XOR2,
  # XNOR2 and HAxp5 cells hold a non-unate arc that the SS ones lack, so FF
  # is read first, as sign-off reads it alone. At SS that arc keeps its FF
  # tables, which only shortens early delays there.
  define_corners {*}$corners
  set fast [lsearch -all -inline -exact $corners FF]
  foreach corner [concat $fast [lsearch -all -inline -not -exact $corners FF]] {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# STAGES
# DFFHQx4 has no scan twin, and clock gates come from the RTL alone.
proc open_stage {name {corners SS}} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$name.odb
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# WIRES
# M8 and M9 carry supply only, but the kit gives them no resistance, which
# the drop analysis needs. The kit's clock wire estimate (51 ohm/um) is far
# above the M5 that the tree is routed on (19 ohm/um).
proc set_wire_model {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# UNITS
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# HIERARCHY
proc macros_of {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return [lsort -command compare_names $insts]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# The netlist is flat, so the prefix of the DCC domain is read off the names
# of its two metadata macros.
proc dcc_prefix {} {
  set names {}
  foreach inst [macros_of fakeram7_256x32] {
    lappend names [$inst getName]
  }
  if {[llength $names] != 2} {
    error "expected two fakeram7_256x32 instances in the DCC domain, found [llength $names]"
  }
  lassign $names first second
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  if {![regexp {^(.*[./])[^./]*$} [string range $first 0 [expr {$length - 1}]] -> prefix]} {
    error "no common hierarchy in $names"
  }
  return $prefix
}

proc dcc_insts {} {
  set prefix [dcc_prefix]
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

# FLOORPLAN
# Cells, taps and macros fill 54% of the core once the design is routed. On
# the first routed layout the tree and repair added 6.9% to the area of the
# scan netlist (12,337 to 13,189 um2), and taps took 0.4% of the core. One
# halo serves the rows, the taps and the channels. The keep-out beside the
# region keeps the n-wells of the two domains apart.
set utilisation 0.54
set growth 0.069
set tap_share 0.004
set macro_halo 1.08
set region_keepout 1.08
set region_name DCC

# The region starts one halo and one keep-out east of the bank row, on a site.
proc region_left_edge {} {
  global macro_halo region_keepout
  set right 0.0
  foreach bank [macros_of fakeregfile_128x64] {
    set right [expr {max($right, [lindex [inst_box $bank] 2])}]
  }
  lassign [core_box] core_left
  set site 0.054
  set edge [expr {$right + $macro_halo + $region_keepout}]
  return [expr {$core_left + $site * ceil(($edge - $core_left) / $site)}]
}

# SUPPLY
# Bump sites stand on a 40 um array of whole 16 um pads, VSS and supply in a
# checkerboard from a VSS site at the lower left. The array is centred on the
# die in each direction, which fits as many whole pads as the die allows. A
# supply site whose centre lies in the region carries VDD_DCC.
set bump_pitch 40.0
set bump_pad 16.0

proc bump_origin {length} {
  global bump_pitch bump_pad
  set count [expr {int(floor(($length - $bump_pad) / $bump_pitch)) + 1}]
  return [expr {($length - $bump_pitch * ($count - 1)) / 2}]
}

proc bump_sites {} {
  global region_name bump_pitch bump_pad
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set left [bump_origin $width]
  set bottom [bump_origin $height]
  set box [[lindex [[$block findRegion $region_name] getBoundaries] 0] getBox]
  set sites {}
  for {set i 0} {$left + $bump_pitch * $i + $bump_pad / 2 <= $width} {incr i} {
    for {set j 0} {$bottom + $bump_pitch * $j + $bump_pad / 2 <= $height} {incr j} {
      set x [expr {$left + $bump_pitch * $i}]
      set y [expr {$bottom + $bump_pitch * $j}]
      if {($i + $j) % 2 == 0} {
        set net VSS
      } elseif {[$box intersects [odb::Point x [dbu $x] [dbu $y]]]} {
        set net VDD_DCC
      } else {
        set net VDD
      }
      lappend sites [list $x $y $net]
    }
  }
  return $sites
}

# Supply pins are joined by script: VSS everywhere, VDD_DCC in the region's
# group and VDD elsewhere. A connection rule by region leaves the region's
# cells on the first rule's net without an error, and global_connect skips
# the cells held at the region edge.
proc connect_supplies {} {
  global region_name
  set block [ord::get_db_block]
  set group [$block findGroup $region_name]
  set nets [dict create VSS [$block findNet VSS] VDD [$block findNet VDD] VDD_DCC [$block findNet VDD_DCC]]
  set moved 0
  set in_region 0
  foreach inst [$block getInsts] {
    set member [expr {[$inst getGroup] eq $group}]
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        GROUND {set want VSS}
        POWER {set want [expr {$member ? "VDD_DCC" : "VDD"}]}
        default {continue}
      }
      if {$want eq "VDD_DCC"} {
        incr in_region
      }
      if {[$iterm getNet] ne [dict get $nets $want]} {
        $iterm connect [dict get $nets $want]
        incr moved
      }
    }
  }
  puts "SUPPLY $moved pins joined, $in_region pins of region $region_name on VDD_DCC"
}

# DOMAINS
# Repair adds cells that belong to no group. Each new cell takes the domain
# of the cell that drives it, in driver order, so that a buffer chain out of
# the region stays in it up to the clamps.
proc assign_domains {old_names} {
  global region_name
  set block [ord::get_db_block]
  set group [$block findGroup $region_name]
  set known [dict create]
  foreach name $old_names {
    dict set known $name 1
  }
  set pending {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend pending $inst
    }
  }
  set joined 0
  set total [llength $pending]
  while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
      set driver NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
              set driver [$pin getInst]
            }
          }
          break
        }
      }
      if {$driver ne "NULL" && [lsearch -exact $pending $driver] >= 0} {
        lappend waiting $inst
        continue
      }
      if {$driver ne "NULL" && [$driver getGroup] eq $group} {
        $group addInst $inst
        incr joined
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      error "[llength $waiting] new cells drive each other in a loop"
    }
    set pending $waiting
  }
  puts "DOMAINS $total new cells, $joined of them in region $region_name"
}
