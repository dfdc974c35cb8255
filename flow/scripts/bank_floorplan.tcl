# Bank floorplan: macro row and spine pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find the register files
# The two tag macros take the middle pair, next to the compare logic, and
# the bitmap macros the outer pairs.
set tags {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match -nocase *tag* [$inst getName]]} {
    lappend tags [$inst getName]
  } else {
    lappend others [$inst getName]
  }
}
set tags [lsort -dictionary $tags]
set others [lsort -dictionary $others]
set macros [concat [lrange $others 0 1] $tags [lrange $others 2 end]]
puts "bank floorplan: [llength $macros] macros: $macros"

# Place them in facing pairs along the north edge
# The left macro of each pair is flipped (MY), so that both pin edges face
# one channel, and pairs stand back to back.
set channel $::env(BANK_PIN_CHANNEL)
set gap $::env(BANK_PAIR_GAP)
set row_height 0.270
set x $core_llx
set index 0
foreach name $macros {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {$core_lly + floor(($core_ury - $height - $core_lly) / $row_height) * $row_height}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  if {$index % 2 == 0} {
    set x [expr {$x + $width + $channel}]
  } else {
    set x [expr {$x + $width + $gap}]
  }
  incr index
}

# Keep vias off the pin edges
# The pins are 24 nm squares on M4, and the macro's supply bars start 24 nm
# behind them. A via dropped on a pin, or just inside the macro, puts its M4
# enclosure onto a bar, which the router could not mend. Such vias came from
# M5 wires run along the pin edge over the macro, mostly nets shared by
# several macros on their way over the top of the row. An M4 blockage from
# the pins to the macro's own M4 obstruction, and an M5 blockage of
# BANK_PIN_KEEPOUT inside the edge, leave only wires that leave the pins
# straight into the channel. An M3 blockage of the same width outside the
# edge keeps the first vias a little way out, and takes from global routing
# the narrow strip of channel that shares a routing cell with the pins, which
# otherwise overflowed at the bottom pin corners.
set tech [[ord::get_db] getTech]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set keepout [ord::microns_to_dbu $::env(BANK_PIN_KEEPOUT)]
foreach name $macros {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set depth 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4} {
          set depth [expr {max($depth, [$box xMax])}]
        }
      }
    }
  }
  set inner [$master getWidth]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m4} {
      set inner [expr {min($inner, [$box xMin])}]
    }
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [$box xMin]
    odb::dbObstruction_create $block $m4 [expr {$edge + $depth}] [$box yMin] \
      [expr {$edge + $inner}] [$box yMax]
    odb::dbObstruction_create $block $m3 [expr {$edge - $keepout}] [$box yMin] $edge [$box yMax]
    odb::dbObstruction_create $block $m5 $edge [$box yMin] [expr {$edge + $keepout}] [$box yMax]
  } else {
    set edge [$box xMax]
    odb::dbObstruction_create $block $m4 [expr {$edge - $inner}] [$box yMin] \
      [expr {$edge - $depth}] [$box yMax]
    odb::dbObstruction_create $block $m3 $edge [$box yMin] [expr {$edge + $keepout}] [$box yMax]
    odb::dbObstruction_create $block $m5 [expr {$edge - $keepout}] [$box yMin] $edge [$box yMax]
  }
}
puts [format "bank floorplan: pin edges kept clear of vias, M3 and M5 keep-outs %.2f um" $::env(BANK_PIN_KEEPOUT)]

# Order the ports along the spine edge
# Groups follow the bus plan from west to east: request, clock and reset,
# response, then ring, strap and test ports. Bits go in ascending order.
set groups {req_* core_* rsp_* ring_* bank_id* scan_* test_*}
set ranked {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rank [llength $groups]
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {[string match [lindex $groups $i] $name]} {
      set rank $i
      break
    }
  }
  set bit 0
  set base $name
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  lappend ranked [list $rank $base $bit $name]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -dictionary -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

# Spread the pins over the south edge on track multiples
set track 0.048
set count [llength $ranked]
set span [expr {$core_urx - $core_llx}]
set pitch [expr {floor($span / ($count + 1) / $track) * $track}]
set start [expr {$core_llx + ($span - $pitch * ($count - 1)) / 2.0}]
set i 0
foreach entry $ranked {
  set name [lindex $entry 3]
  place_pin -pin_name $name -layer M5 -location [list [expr {$start + $i * $pitch}] 0] \
    -force_to_die_boundary
  incr i
}
puts [format "bank floorplan: %d pins on the south edge, pitch %.3f um" $count $pitch]

# Keep the mouths of the pin channels light
# Every register file net leaves its channel through the rows just below it,
# and a full placement there overflows the global route. A soft blockage
# under each channel and the pin corners beside it keeps the placer's cells
# out and leaves room to later buffers.
set mouth_depth [ord::microns_to_dbu $::env(BANK_CHANNEL_MOUTH)]
set mouth_margin [ord::microns_to_dbu 4.0]
set mouths 0
foreach {left right} $macros {
  set left_box [[$block findInst $left] getBBox]
  set right_box [[$block findInst $right] getBBox]
  set bottom [expr {min([$left_box yMin], [$right_box yMin])}]
  set blockage [odb::dbBlockage_create $block [expr {[$left_box xMax] - $mouth_margin}] \
    [expr {$bottom - $mouth_depth}] [expr {[$right_box xMin] + $mouth_margin}] $bottom]
  $blockage setSoft
  incr mouths
}
puts "bank floorplan: $mouths channel mouths kept light"
