source [file join [file dirname [info script]] .. flow setup.tcl]

open_stage final
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $message"
  }
}

# POWER INTENT
# The UPF runs in an interpreter of its own, where each command used here
# records its arguments and every other command does nothing.
set upf [interp create -safe]
foreach command {create_supply_set create_power_domain set_isolation use_interface_cell} {
  $upf alias $command record_upf $command
}
$upf eval {proc unknown {args} {}}

set supply_sets [dict create]
set domains [dict create]
set strategies [dict create]
set clamp_cells {}

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    return ""
  }
  return [lindex $arguments [expr {$index + 1}]]
}

proc record_upf {command name args} {
  global supply_sets domains strategies clamp_cells
  switch $command {
    create_supply_set {
      foreach {flag function} $args {
        if {$flag eq "-function"} {
          dict set supply_sets $name [lindex $function 0] [lindex $function 1]
        }
      }
    }
    create_power_domain {
      dict set domains $name elements [option $args -elements]
      dict set domains $name scope [expr {"-include_scope" in $args}]
      dict set domains $name supply [lindex [option $args -supply] 1]
    }
    set_isolation {
      dict set strategies $name [option $args -isolation_supply]
    }
    use_interface_cell {
      foreach inst [option $args -inst] {
        lappend clamp_cells [list $inst [dict get $strategies [option $args -strategy]]]
      }
    }
  }
}

set file [open [file join [file dirname [info script]] .. upf $top.upf]]
$upf eval [read $file]
close $file
interp delete $upf

# The domain with -include_scope holds every cell that no other domain names.
set scope_domain ""
set switched {}
dict for {name domain} $domains {
  if {[dict get $domain scope]} {
    set scope_domain $name
  } else {
    lappend switched $name
  }
}
if {$scope_domain eq "" || [llength $switched] != 1 || ![llength $clamp_cells]} {
  puts "FAIL the UPF gives no default domain, not one switched domain, or no clamps"
  exit 1
}
set switched [lindex $switched 0]
foreach name [list $scope_domain $switched] {
  set supply [dict get $domains $name supply]
  dict set domains $name power [dict get $supply_sets $supply power]
  dict set domains $name ground [dict get $supply_sets $supply ground]
}
puts "UPF $switched on [dict get $domains $switched power] holds [dict get $domains $switched elements],\
  $scope_domain on [dict get $domains $scope_domain power] holds the rest and [llength $clamp_cells] clamps"

# The flat netlist joins hierarchy with a dot where the UPF has a slash.
proc under {name paths} {
  foreach path $paths {
    set prefix [string map {/ .} $path]
    if {$name eq $prefix || [string first $prefix. $name] == 0} {
      return 1
    }
  }
  return 0
}

# REGION
set region [$block findRegion $region_name]
if {$region eq "NULL"} {
  puts "FAIL the layout has no region $region_name"
  exit 1
}
set group [$block findGroup $region_name]
set region_box [[lindex [$region getBoundaries] 0] getBox]

proc in_region {inst} {
  global region_box
  set box [$inst getBBox]
  return [expr {[$box xMin] >= [$region_box xMin] && [$box yMin] >= [$region_box yMin] \
    && [$box xMax] <= [$region_box xMax] && [$box yMax] <= [$region_box yMax]}]
}

proc overlaps_region {inst} {
  global region_box
  set box [$inst getBBox]
  return [expr {[$box xMin] < [$region_box xMax] && [$box xMax] > [$region_box xMin] \
    && [$box yMin] < [$region_box yMax] && [$box yMax] > [$region_box yMin]}]
}

# DOMAIN OF EACH CELL
# Cells of the netlist take the domain that the UPF gives their hierarchy,
# and those of the top module (_123_) the default one. Tree and repair
# buffers, taps and fillers that the flow added carry no hierarchy, and take
# the domain of the group that the flow put them in. The flow's two scan
# clamps close the region's chains at their outputs, and are counted with
# the UPF's clamps because the UPF is written before the chains exist.
set clamp_paths {}
foreach clamp $clamp_cells {
  lappend clamp_paths [lindex $clamp 0]
}
set switched_elements [dict get $domains $switched elements]
set domain_of [dict create]
set clamps 0
set counts [dict create $scope_domain 0 $switched 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[under $name $clamp_paths] || [regexp {^scan_clamp_[0-9]+$} $name]} {
    set domain $scope_domain
    incr clamps
  } elseif {[under $name $switched_elements]} {
    set domain $switched
  } elseif {[string first . $name] < 0 && ![regexp {^_[0-9]+_$} $name] && $group ne "NULL" && [$inst getGroup] eq $group} {
    set domain $switched
  } else {
    set domain $scope_domain
  }
  dict set domain_of $name $domain
  dict incr counts $domain
}

# PLACEMENT AND SUPPLY
# Every cell of the switched domain lies in the region, and every other cell
# lies outside it. Every supply pin, macros' included, is on its domain's
# power or ground net.
set misplaced 0
set miswired 0
set macros 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set domain [dict get $domain_of $name]
  if {$domain eq $switched} {
    if {![in_region $inst]} {
      fail "$name of $switched lies outside region $region_name"
      incr misplaced
    }
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  } elseif {[overlaps_region $inst]} {
    fail "$name of $scope_domain lies in region $region_name"
    incr misplaced
  }
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {set want [dict get $domains $domain power]}
      GROUND {set want [dict get $domains $domain ground]}
      default {continue}
    }
    set net [$iterm getNet]
    set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$have ne $want} {
      fail "$name of $domain has [[$iterm getMTerm] getName] on $have, not $want"
      incr miswired
    }
  }
}
if {$macros != 2} {
  fail "$switched holds $macros macros, not 2"
}
if {!$misplaced && !$miswired} {
  puts "ok   [dict get $counts $switched] cells of $switched, $macros macros among them, in the region and on\
    [dict get $domains $switched power]; [dict get $counts $scope_domain] cells of $scope_domain, $clamps clamps among\
    them, outside it and on [dict get $domains $scope_domain power]"
}

# CROSSINGS
# A signal of the switched domain reaches the default domain only at a clamp.
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [dict get $domain_of [$driver getName]] ne $switched} {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [dict get $domain_of [$sink getName]] eq $switched} {
      continue
    }
    if {![under [$sink getName] $clamp_paths] && ![regexp {^scan_clamp_[0-9]+$} [$sink getName]]} {
      fail "[$net getName] from [$driver getName] of $switched reaches [$sink getName] of $scope_domain without a clamp"
      incr crossings
    }
  }
  foreach bterm [$net getBTerms] {
    fail "[$net getName] from [$driver getName] of $switched reaches port [$bterm getName] without a clamp"
    incr crossings
  }
}
if {!$crossings} {
  puts "ok   every signal out of $switched passes a clamp"
}

if {$failures} {
  puts "check_domains: $failures failures"
  exit 1
}
puts "check_domains: passed"
