# One cell of the region moved onto VDD, one cell of the export intake onto
# VDD_DCC, and one reader of the busy clamp moved onto the signal before it.
set block [ord::get_db_block]
foreach {prefix net} {u_dcc. VDD u_intake. VDD_DCC} {
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [$inst findITerm VDD] ne "NULL"} {
      [$inst findITerm VDD] connect [$block findNet $net]
      puts "moved [$inst getName] to $net"
      break
    }
  }
}

foreach inst [$block getInsts] {
  if {[string first u_clamp_busy. [$inst getName]] == 0} {
    set clamp $inst
  }
}
foreach iterm [$clamp getITerms] {
  if {[$iterm isOutputSignal]} {
    set clamped [$iterm getNet]
  } elseif {[$iterm isInputSignal]} {
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal] && [string first u_dcc. [[$pin getInst] getName]] == 0} {
        set unclamped [$iterm getNet]
      }
    }
  }
}
foreach pin [$clamped getITerms] {
  if {[$pin isInputSignal]} {
    $pin connect $unclamped
    puts "moved [[$pin getInst] getName] from [$clamped getName] to [$unclamped getName]"
    break
  }
}
