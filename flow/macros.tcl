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
place_at $data_queue $core_left $core_bottom MY
place_at $address_queue [expr {$core_left + $queue_width + $queue_channel}] $core_bottom R0

# TILE BANKS
# Eight banks in one row above the queues, in pairs MY then R0, so that each
# pair shares one channel and the pairs abut on their blank edges. The row
# then lies over the second row of bump sites (y = 60 um), whose supply sites
# are VDD.
set banks [macros_of fakeregfile_128x64]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_channel [channel_width {fakeregfile_128x64 fakeregfile_128x64} $bank_height]
set bank_bottom [expr {$core_bottom + $row * ceil(($queue_height + 2 * $macro_halo) / $row)}]
set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  set x [expr {$core_left + $pair * (2 * $bank_width + $bank_channel)}]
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
place_at [lindex $metadata 0] $region_left $core_bottom MY
place_at [lindex $metadata 1] [expr {$region_left + $metadata_width + $metadata_channel}] $core_bottom R0

puts [format "CHANNELS queues %.3f banks %.3f metadata %.3f um" $queue_channel $bank_channel $metadata_channel]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
    error "macro [$inst getName] is not placed"
  }
}

save_stage macros
