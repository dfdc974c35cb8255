# Bank floorplan: register file columns and spine pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find the register files
set tags {}
set bitmaps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match -nocase *tag* [$inst getName]]} {
    lappend tags [$inst getName]
  } else {
    lappend bitmaps [$inst getName]
  }
}
set tags [lsort -dictionary $tags]
set bitmaps [lsort -dictionary $bitmaps]
if {[llength $tags] != 2 || [llength $bitmaps] != 4} {
  utl::error FLW 902 "bank floorplan: expected 2 tag and 4 bitmap register files, found $tags and $bitmaps"
}

# Stack them in two columns on the west and east edges
# Each column holds two bitmap ways with the tag word of those ways between
# them, so the tag reads, which feed the compare, come from the middle of
# the logic. The west column is flipped (MY), so that both columns turn
# their pin edges to the logic between them.
set gap $::env(BANK_STACK_GAP)
set columns [list \
  [list MY [lindex $bitmaps 0] [lindex $tags 0] [lindex $bitmaps 1]] \
  [list R0 [lindex $bitmaps 2] [lindex $tags 1] [lindex $bitmaps 3]]]
set macros {}
foreach entry $columns {
  set orientation [lindex $entry 0]
  set y $core_lly
  foreach name [lrange $entry 1 end] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$orientation eq "MY"} {
      set x $core_llx
    } else {
      set x [expr {$core_urx - $width}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend macros $name
    set y [expr {$y + $height + $gap}]
  }
}
puts "bank floorplan: register files in two columns, west [lrange [lindex $columns 0] 1 end], east [lrange [lindex $columns 1] 1 end]"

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

# Spread the pins over the south edge between the columns, on track multiples
# Pins in front of a column would have to leave on M5 over the register
# file, so they stay within the logic's span.
set west_edge $core_llx
set east_edge $core_urx
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  if {$x_min < ($core_llx + $core_urx) / 2.0} {
    set west_edge [expr {max($west_edge, $x_max)}]
  } else {
    set east_edge [expr {min($east_edge, $x_min)}]
  }
}
set west_edge [expr {$west_edge + $::env(BANK_PIN_INSET)}]
set east_edge [expr {$east_edge - $::env(BANK_PIN_INSET)}]
set track 0.048
set count [llength $ranked]
set span [expr {$east_edge - $west_edge}]
set pitch [expr {floor($span / ($count + 1) / $track) * $track}]
set start [expr {$west_edge + ($span - $pitch * ($count - 1)) / 2.0}]
set i 0
foreach entry $ranked {
  set name [lindex $entry 3]
  place_pin -pin_name $name -layer M5 -location [list [expr {$start + $i * $pitch}] 0] \
    -force_to_die_boundary
  incr i
}
puts [format "bank floorplan: %d pins on the south edge from %.2f to %.2f um, pitch %.3f um" \
  $count $west_edge $east_edge $pitch]
