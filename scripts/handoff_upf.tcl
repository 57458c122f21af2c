source [file join [file dirname [info script]] .. flow setup.tcl]

set netlist $::env(UPF_NETLIST)
set output $::env(UPF_OUT)
read_db $build_dir/final.odb
set block [ord::get_db_block]

# RTL POWER INTENT
# Supplies, supply sets and power states are copied as written. Domains and
# isolation are recorded here and written again with the netlist's names.
set kept {upf_version set_design_top create_supply_port create_supply_net connect_supply_net create_supply_set \
  add_power_state}
set rewritten {create_power_domain set_isolation use_interface_cell}
set copied {}
set supply_sets [dict create]
set domains [dict create]
set strategies [dict create]
set interface_cells [dict create]

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    return ""
  }
  return [lindex $arguments [expr {$index + 1}]]
}

set file [open [file join [file dirname [info script]] .. upf $top.upf]]
set command ""
foreach line [split [read $file] \n] {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  append command $line \n
  if {![info complete $command] || [regexp {\\\n$} $command]} {
    continue
  }
  set words [lrange [regsub -all {\\\n\s*} $command " "] 0 end]
  set name [lindex $words 1]
  set arguments [lrange $words 2 end]
  switch [lindex $words 0] {
    create_supply_set {
      foreach {flag function} $arguments {
        if {$flag eq "-function"} {
          dict set supply_sets $name [lindex $function 0] [lindex $function 1]
        }
      }
    }
    create_power_domain {
      dict set domains $name [dict create elements [option $arguments -elements] \
        scope [expr {"-include_scope" in $arguments}] supply [lindex [option $arguments -supply] 1]]
    }
    set_isolation {
      dict set strategies $name $arguments
    }
    use_interface_cell {
      dict set interface_cells $name $arguments
    }
  }
  if {[lindex $words 0] in $kept} {
    lappend copied [string trimright $command]
  } elseif {[lindex $words 0] ni $rewritten} {
    error "upf/$top.upf: no rule for [lindex $words 0] in the hand-off UPF"
  }
  set command ""
}
close $file
if {$command ne ""} {
  error "upf/$top.upf ends inside a command"
}

set scope_domain ""
set switched {}
dict for {name domain} $domains {
  if {[dict get $domain scope]} {
    set scope_domain $name
  } else {
    lappend switched $name
  }
}
if {$scope_domain eq "" || [llength $switched] != 1} {
  error "upf/$top.upf gives no default domain or not one switched domain"
}
set switched [lindex $switched 0]
set switched_power [dict get $supply_sets [dict get $domains $switched supply] power]

# NETLIST
# The hand-off netlist leaves out cells without signal pins (taps, decap and
# fill), so the UPF leaves them out too.
proc in_netlist {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Names are written as the netlist declares them, without the escapes of the database.
proc plain {name} {
  return [string map {\\ ""} $name]
}

set checksum [lindex [exec sha256sum $netlist] 0]

# SWITCHED DOMAIN
# Every netlist cell whose power pin is on the switched supply.
set elements {}
set in_switched [dict create]
set instances 0
foreach inst [$block getInsts] {
  if {![in_netlist $inst]} {
    continue
  }
  incr instances
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $switched_power} {
      dict set in_switched [$inst getName] 1
      lappend elements [plain [$inst getName]]
      break
    }
  }
}
set elements [lsort $elements]

# Cells of the RTL's switched domain must be on its supply and cells of other
# RTL units must not. Cells that the flow added carry no hierarchy, so their
# supply alone decides.
set rtl_paths {}
foreach path [dict get $domains $switched elements] {
  lappend rtl_paths [string map {/ .} $path].
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![in_netlist $inst] || [string first . $name] < 0} {
    continue
  }
  set under 0
  foreach path $rtl_paths {
    if {[string first $path $name] == 0} {
      set under 1
    }
  }
  if {$under != [dict exists $in_switched [$inst getName]]} {
    error "$name is [expr {$under ? "not " : ""}]on $switched_power, against upf/$top.upf"
  }
}

# CROSSINGS
# Each cell outside the domain that reads a net driven from inside it is an
# isolation cell, and its other input is the enable.
set clamps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![dict exists $in_switched [[$driver getInst] getName]]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    error "[$net getName] of $switched drives port [$bterm getName] without isolation"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $in_switched [$inst getName]]} {
      continue
    }
    if {[dict exists $clamps [$inst getName]]} {
      error "[$inst getName] reads more than one net of $switched"
    }
    dict set clamps [$inst getName] [list $inst $iterm $driver]
  }
}

# ENABLES
# The enable is traced back through buffers and inverters to the first other
# driver or to a port. A clamp's enable is active low for AND and NAND and
# active high for OR and NOR.
proc enable_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [plain [$bterm getName]] $inversions "an input port"]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list [plain [$net getName]] $inversions \
        "driven by [plain [$inst getName]]/[[$driver getMTerm] getName] ($master)"]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc reaches_port {inst pattern} {
  set seen 0
  while {$seen < 20} {
    incr seen
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      return 0
    }
    foreach bterm [$output getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        return 1
      }
    }
    set next NULL
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set inst $next
  }
  return 0
}

# STRATEGIES
# A clamp takes the strategy of the RTL clamp that it was built from. The
# flow's own clamps on the switched scan chains' outputs get a strategy of
# their own, since the RTL has no chains.
set rtl_clamps [dict create]
dict for {name arguments} $interface_cells {
  foreach path [option $arguments -inst] {
    dict set rtl_clamps [string map {/ .} $path]. [option $arguments -strategy]
  }
}
set scan_strategy iso_dcc_scan
set members [dict create]
dict for {name clamp} $clamps {
  lassign $clamp inst data driver
  set master [[$inst getMaster] getName]
  if {![regexp {^(AND|OR|NAND|NOR)2x} $master -> function]} {
    error "clamp [plain $name] is a $master, not a two-input AND, OR, NAND or NOR"
  }
  set enable NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $data} {
      set enable $iterm
    }
  }
  set strategy ""
  dict for {path rtl_strategy} $rtl_clamps {
    if {[string first $path [plain $name]] == 0} {
      set strategy $rtl_strategy
    }
  }
  if {$strategy eq ""} {
    if {![reaches_port $inst scan_out*]} {
      error "[plain $name] reads [[$data getNet] getName] of $switched but clamps neither an RTL output nor a scan output"
    }
    set strategy $scan_strategy
  }
  lassign [enable_source $enable] signal inversions source
  set active [expr {($function in {OR NOR}) ^ ($inversions % 2)}]
  set clamp_value [expr {$function in {OR NAND}}]
  dict lappend members $strategy [dict create name [plain $name] master $master \
    output "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]" \
    signal $signal sense [expr {$active ? "high" : "low"}] clamp_value $clamp_value source $source]
}

set written_strategies {}
foreach strategy [concat [dict keys $strategies] $scan_strategy] {
  if {![dict exists $members $strategy]} {
    continue
  }
  set cells [dict get $members $strategy]
  foreach field {signal sense clamp_value} {
    set values [lsort -unique [lmap cell $cells {dict get $cell $field}]]
    if {[llength $values] != 1} {
      error "clamps of $strategy differ in $field: $values"
    }
    set $field [lindex $values 0]
  }
  if {$strategy eq $scan_strategy} {
    set arguments [list -domain $switched -applies_to outputs -isolation_supply \
      [dict get $domains $scope_domain supply] -clamp_value $clamp_value -location parent]
  } else {
    set arguments [dict get $strategies $strategy]
    if {[option $arguments -clamp_value] != $clamp_value || [option $arguments -isolation_sense] ne $sense} {
      error "clamps of $strategy clamp to $clamp_value with an active $sense enable, against upf/$top.upf"
    }
  }
  lappend written_strategies $strategy [list $arguments $cells $signal $sense [lindex $cells 0]]
}
foreach strategy [dict keys $strategies] {
  if {![dict exists $members $strategy]} {
    error "no clamp of strategy $strategy in the layout"
  }
}

# WRITE
proc name_block {names} {
  return "\{\n    [join $names "\n    "]\n\}"
}

# The file is written under a temporary name, so that a failed run leaves
# no UPF that make would take as up to date.
set file [open $output.new w]
puts $file "# Generated by scripts/handoff_upf.tcl from the final layout. Do not edit."
puts $file "# Netlist $top.v: top $top, $instances instances, sha256 $checksum"
puts $file "# Names are those of the netlist, without the escapes of escaped identifiers."
puts $file ""
puts $file "# SUPPLIES AND POWER STATES"
puts $file [join $copied \n]
puts $file ""

puts $file "# DOMAINS"
puts $file "create_power_domain $scope_domain -include_scope -supply {primary [dict get $domains $scope_domain supply]}"
puts $file "create_power_domain $switched -supply {primary [dict get $domains $switched supply]}\
  -elements [name_block $elements]"
puts $file ""

puts $file "# ISOLATION"
foreach {strategy fields} $written_strategies {
  lassign $fields arguments cells signal sense first
  set outputs [lsort -unique [lmap cell $cells {dict get $cell output}]]
  foreach option {-elements -isolation_signal -isolation_sense} {
    set index [lsearch -exact $arguments $option]
    if {$index >= 0} {
      set arguments [lreplace $arguments $index [expr {$index + 1}]]
    }
  }
  puts $file "# Enable $signal, [dict get $first source]"
  puts $file "set_isolation $strategy [join $arguments] \\\n    -isolation_signal $signal -isolation_sense $sense\
    -elements [name_block $outputs]"
}
puts $file ""

set interface_names [dict create]
dict for {name arguments} $interface_cells {
  dict set interface_names [option $arguments -strategy] $name
}
dict set interface_names $scan_strategy clamp_scan
foreach {strategy fields} $written_strategies {
  set cells [lindex $fields 1]
  foreach master [lsort -unique [lmap cell $cells {dict get $cell master}]] {
    set names {}
    foreach cell $cells {
      if {[dict get $cell master] eq $master} {
        lappend names [dict get $cell name]
      }
    }
    puts $file "use_interface_cell [dict get $interface_names $strategy]_$master -strategy $strategy -domain $switched\
      -lib_cells {$master} -inst [name_block [lsort $names]]"
  }
}
close $file
file rename -force $output.new $output

puts "UPF $switched [llength $elements] of $instances netlist instances on $switched_power, [dict size $clamps] clamps"
foreach {strategy fields} $written_strategies {
  lassign $fields arguments cells signal sense
  puts "UPF $strategy [llength $cells] clamps, enable $signal active $sense"
}
