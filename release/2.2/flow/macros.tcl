source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan
lassign [core_box] core_left core_bottom core_right core_top
set site 0.054
set row 0.27

# CHANNELS
# A pair of macros faces its pins across one channel. The channel holds about
# five hold buffers on every input pin and a scan flop on every output pin, at
# the core's utilisation, beside the halos.
proc channel_width {masters height} {
  global macro_halo site utilisation
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
  set flop_area [expr {[microns [$flop getWidth]] * [microns [$flop getHeight]]}]
  set area 0.0
  foreach name $masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set area [expr {$area + 5 * $buffer_area}]
      } else {
        set area [expr {$area + $flop_area}]
      }
    }
  }
  set width [expr {$area / ($utilisation * $height) + 2 * $macro_halo}]
  return [expr {$site * ceil($width / $site)}]
}

# PIN ACCESS
# Every SRAM pin is a 24 nm stub on M4 at one edge, which the router reaches
# through vias to the first M3 and M5 tracks outside that edge. Where either
# track lies 27 nm or more out, each bank left dozens of spacing faults. Each
# pin edge is therefore moved right, by less than the common period of the
# two track grids, to where both tracks lie closest outside it.
set tech [[ord::get_db] getTech]
set track_grids {}
foreach layer {M3 M5} {
  set xs [[[ord::get_db_block] findTrackGrid [$tech findLayer $layer]] getGridX]
  lappend track_grids [microns [lindex $xs 0]] [microns [expr {[lindex $xs 1] - [lindex $xs 0]}]]
}
set track_period 0.144

proc track_gap {edge side} {
  global track_grids
  set worst 0
  foreach {origin pitch} $track_grids {
    set pitch [expr {round(1000 * $pitch)}]
    set phase [expr {round(1000 * ($edge - $origin)) % $pitch}]
    set gap [expr {$side eq "left" ? $phase : ($pitch - $phase) % $pitch}]
    set worst [expr {max($worst, $gap)}]
  }
  return [expr {$worst / 1000.0}]
}

# Edges are pairs of a position and the side that the pins face.
proc shift_to_tracks {edges} {
  global track_period
  set best 0.0
  set best_gap inf
  for {set step 0} {$step < round(1000 * $track_period)} {incr step} {
    set shift [expr {$step / 1000.0}]
    set worst 0.0
    foreach {edge side} $edges {
      set worst [expr {max($worst, [track_gap [expr {$edge + $shift}] $side])}]
    }
    if {$worst < $best_gap - 1e-9} {
      set best $shift
      set best_gap $worst
    }
  }
  return $best
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts "MACRO [$inst getName] $orient [inst_box $inst]"
}

# BURST QUEUES
# Both queues sit in the south-west corner, pins facing, next to the write
# port. The data queue is mirrored so that its pins face east.
set data_queue [lindex [macros_of fakeram7_64x256] 0]
set address_queue [lindex [macros_of fakeram7_64x28] 0]
set queue_width [microns [[$data_queue getMaster] getWidth]]
set queue_height [microns [[$data_queue getMaster] getHeight]]
set queue_channel [channel_width {fakeram7_64x256 fakeram7_64x28} $queue_height]
set x [expr {$core_left + [shift_to_tracks [list [expr {$core_left + $queue_width}] right]]}]
place_at $data_queue $x $core_bottom MY
set x [expr {$core_left + $queue_width + $queue_channel}]
place_at $address_queue [expr {$x + [shift_to_tracks [list $x left]]}] $core_bottom R0

# TILE BANKS
# Eight banks in one row above the queues, in pairs MY then R0, so that each
# pair shares one channel and the pairs abut on their blank edges. The row
# then lies over the second row of bump sites (y = 60 um), whose supply sites
# are VDD.
set banks [macros_of fakeregfile_128x64]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_channel [channel_width {fakeregfile_128x64 fakeregfile_128x64} $bank_height]

# The pitch of the pairs is a whole period of the track grids, so that one
# shift of the row sets the pin edges of every pair alike.
set pair_pitch [expr {$track_period * ceil((2 * $bank_width + $bank_channel) / $track_period - 1e-6)}]
set bank_channel [expr {round(1000 * ($pair_pitch - 2 * $bank_width)) / 1000.0}]
set row_left [expr {$core_left + [shift_to_tracks [list [expr {$core_left + $bank_width}] right \
  [expr {$core_left + $bank_width + $bank_channel}] left [expr {$core_left + 3 * $bank_width + $bank_channel}] right]]}]
set bank_bottom [expr {$core_bottom + $row * ceil(($queue_height + 2 * $macro_halo) / $row)}]
set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  set x [expr {$row_left + $pair * $pair_pitch}]
  if {$index % 2} {
    place_at $bank [expr {$x + $bank_width + $bank_channel}] $bank_bottom R0
  } else {
    place_at $bank $x $bank_bottom MY
  }
  incr index
}

# METADATA MACROS
# The tag and state macros lie inside the region at its south-west corner,
# nearest the burst writer, pins facing across their own channel.
set metadata [macros_of fakeram7_256x32]
set metadata_width [microns [[[lindex $metadata 0] getMaster] getWidth]]
set metadata_height [microns [[[lindex $metadata 0] getMaster] getHeight]]
set metadata_channel [channel_width {fakeram7_256x32 fakeram7_256x32} $metadata_height]
set region_left [region_left_edge]
set x [expr {$region_left + [shift_to_tracks [list [expr {$region_left + $metadata_width}] right]]}]
place_at [lindex $metadata 0] $x $core_bottom MY
set x [expr {$region_left + $metadata_width + $metadata_channel}]
place_at [lindex $metadata 1] [expr {$x + [shift_to_tracks [list $x left]]}] $core_bottom R0

puts [format "CHANNELS queues %.3f banks %.3f metadata %.3f um" $queue_channel $bank_channel $metadata_channel]

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    error "macro [$inst getName] is not placed"
  }
  lassign [inst_box $inst] left bottom right
  set edge [expr {[$inst getOrient] eq "MY" ? $right : $left}]
  set side [expr {[$inst getOrient] eq "MY" ? "right" : "left"}]
  set gap [track_gap $edge $side]
  puts [format "MACRO %s pins at %.3f, first M3 and M5 tracks within %.3f outside" [$inst getName] $edge $gap]
  if {$gap > 0.02} {
    error "the pins of [$inst getName] lie [format %.3f $gap] um from the nearest M3 or M5 track"
  }
}

save_stage macros
