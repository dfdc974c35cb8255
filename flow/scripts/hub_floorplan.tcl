# Hub floorplan: bank array and edge pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

# Place them in four columns and two rows
# Bank k stands in column k % 4, counted from the west logic, and in row
# k / 4, the north row first. The south row is mirrored (MX), which turns
# every bank's pin edge to the spine.
set channel $::env(HUB_CHANNEL)
set edge $::env(HUB_EDGE)
set index 0
foreach name $banks {
  set inst [$block findInst $name]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y [expr {$edge + $height + $::env(HUB_SPINE)}]
    set orientation R0
  } else {
    set y $edge
    set orientation MX
  }
  set x [expr {$::env(HUB_WEST_STRIP) + $channel + $column * ($width + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}
puts "hub floorplan: [llength $banks] banks placed"

# Keep the top's logic in the west strip
# East of the strip only the stations and the bus repeaters belong, so
# partial blockages there hold the cell density down to what they need.
# Without them, placement pulls the capture registers and the stores after
# them towards the stations, far from the egress ports. The stations alone
# fill about 9% of the spine, so the spine gets a limit of its own that
# leaves room for the repeaters. Under the common limit the spine was full,
# and the repeaters of the far columns went to the edge rows, a detour of
# some 500 um over the banks. The blockages are removed again before
# detailed placement.
set east [expr {$::env(HUB_WEST_STRIP) + $channel}]
set spine_low [expr {$edge + $height}]
set spine_high [expr {$spine_low + $::env(HUB_SPINE)}]
create_blockage -region [list $east 0 $die_width $spine_low] -max_density $::env(HUB_EAST_DENSITY)
create_blockage -region [list $east $spine_high $die_width $die_height] -max_density $::env(HUB_EAST_DENSITY)
set mouth [expr {$east + $::env(HUB_MOUTH)}]
create_blockage -region [list $mouth $spine_low $die_width $spine_high] -max_density $::env(HUB_SPINE_DENSITY)
puts [format "hub floorplan: cells east of %.1f um held to %s%% density, %s%% in the spine" \
  $east $::env(HUB_EAST_DENSITY) $::env(HUB_SPINE_DENSITY)]

# Keep the spine's mouth light
# Every bus enters the west strip through the spine's west end, where the
# first column's stations also stand. Repeaters that placement packed there
# left M2 short of tracks at the mouth, so the spine from the strip's edge to
# HUB_MOUTH past the first column's edge gets a lower limit.
create_blockage -region [list $::env(HUB_WEST_STRIP) $spine_low $mouth $spine_high] \
  -max_density $::env(HUB_MOUTH_DENSITY)
puts [format "hub floorplan: spine mouth from %.1f to %.1f um held to %s%% density" \
  $::env(HUB_WEST_STRIP) $mouth $::env(HUB_MOUTH_DENSITY)]

# Rank a port within its group list, then by bit
proc rank_ports {names groups} {
  set ranked {}
  foreach name $names {
    set rank [llength $groups]
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[string match [lindex $groups $i] $name]} {
        set rank $i
        break
      }
    }
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend ranked [list $rank $bit $name]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  return [lmap entry $ranked {lindex $entry 2}]
}

# Sort the ports by edge
set west {}
set south {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match mesh* $name]} {
    lappend west $name
  } elseif {$name ne "core_clk"} {
    lappend south $name
  }
}

# Place the mesh ports on the west edge, port 0 to the north
set fields {req_valid req_data* req_credit ack_credit inv_valid inv_data* inv_credit
            cpl_valid cpl_data* cpl_credit}
set groups {}
foreach port {0 1 2 3} {
  foreach field $fields {
    lappend groups mesh${port}_$field
  }
}
set west [rank_ports $west $groups]
set track 0.048
set span [expr {$die_height - 4.0}]
set pitch [expr {floor($span / ([llength $west] + 1) / $track) * $track}]
set y [expr {$die_height - 2.0 - $pitch}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts [format "hub floorplan: %d mesh pins on the west edge, pitch %.3f um" [llength $west] $pitch]

# Place the ring, reset and test ports on the south edge below the west strip
set south [rank_ports $south {ring_clk ring_rst_n ring_in* ring_out* core_rst_n scan_en test_mode scan_in* scan_out*}]
set pitch [expr {floor(($::env(HUB_WEST_STRIP) - 4.0) / ([llength $south] + 1) / $track) * $track}]
set x [expr {2.0 + $pitch}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "hub floorplan: %d pins on the south edge, pitch %.3f um" [llength $south] $pitch]

# Bring the core clock in at the southeast corner
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width - 2.0}] 0] -force_to_die_boundary
