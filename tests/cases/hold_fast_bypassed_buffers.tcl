# The hold cells in front of one export capture register are bypassed, so
# that its D pin hangs on the port's own net.
set block [ord::get_db_block]
set flop [$block findInst {u_intake.capture_data[5]$_DFFE_PP_}]
if {$flop eq "NULL"} {
  error "no register u_intake.capture_data\[5\] in the layout"
}
set pin [$flop findITerm D]
set net [$pin getNet]
set bypassed 0
while {![llength [$net getBTerms]]} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} {
    error "u_intake.capture_data\[5\]/D is not fed from its port through buffers"
  }
  set net [[$driver findITerm A] getNet]
  incr bypassed
}
$pin disconnect
$pin connect $net
puts "CASE u_intake.capture_data\[5\]/D on [$net getName], $bypassed buffers bypassed"
