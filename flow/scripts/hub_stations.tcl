# Hub stations: place each bank's station registers in the spine

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
set pitch $::env(HUB_STATION_PITCH)
set station_rows $::env(HUB_STATION_ROWS)

# Find the banks and the spine between their rows
set banks {}
set spine_low 0.0
set spine_high 1e9
set east 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend banks $inst
  set box [$inst getBBox]
  set east [expr {min($east, [ord::dbu_to_microns [$box xMin]])}]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# Take the rows of the spine, south to north
# The strip's rows reach into the spine's height too, but end at the
# strip's edge. Only rows that run on past the first column carry rails
# under the stations.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set y [ord::dbu_to_microns $y]
  set row_end [ord::dbu_to_microns [[$row getBBox] xMax]]
  if {$y >= $spine_low && $y + $row_height <= $spine_high && $row_end > $east} {
    lappend rows [list $y $row]
  }
}
set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
if {[llength $rows] < 4 * $station_rows} {
  utl::error FLW 930 "hub stations: [llength $rows] rows in the spine, need [expr {4 * $station_rows}]"
}

# Note the fixed cells of those rows, which the stations must clear
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$y >= $spine_low && $y < $spine_high} {
    lappend fixed [list $y [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}

# Find the first free site at or after x in a row
# Overlaps are judged with 1 nm of slack, since a site edge in microns can
# fall a rounding error short of a tap's edge and never clear it.
proc free_site {row x width fixed} {
  lassign [[lindex $row 0] getOrigin] origin_x origin_y
  set origin_x [ord::dbu_to_microns $origin_x]
  set y [ord::dbu_to_microns $origin_y]
  set site 0.054
  set x [expr {$origin_x + ceil(($x - $origin_x) / $site - 1e-6) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach cell $fixed {
      lassign $cell cell_y cell_low cell_high
      if {abs($cell_y - $y) < 0.01 && $x < $cell_high - 0.001 && $x + $width > $cell_low + 0.001} {
        set x [expr {$origin_x + ceil(($cell_high - $origin_x) / $site - 1e-6) * $site}]
        set moved 1
      }
    }
  }
  return $x
}

# Gather the station registers by bank and direction, in bit order
# Valid sits above bit 47 or 95, as the bank's pins do, and the response's
# flags last.
array set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_station\\?\[(\d)\\?\]\.u_station\.(request|response)_out_(data\\?\[(\d+)\\?\]|valid|empty|evict)} $name -> bank part field bit]} {
    if {$field eq "valid"} {
      set bit 999
    } elseif {$field eq "empty"} {
      set bit 1000
    } elseif {$field eq "evict"} {
      set bit 1001
    }
    lappend registers($bank,$part) [list $bit $inst]
  }
}

# Place each station in the spine between the strip and its bank
# A station stands at its bank's pins, but no further than HUB_STATION_REACH
# from the spine's mouth, so that no bus segment between the strip and a
# station is longer than that. The last column's buses are cut so into two
# segments. The clock reaches the far columns first, and a request segment
# that ran from the strip to the last column lost that difference on top of
# 400 um of wire. A station at its pins takes the HUB_STATION_ROWS spine rows
# next to its bank, and a station moved west the next as many, so that it never
# shares a row with the stations where it stands. The middle of the spine is
# left to the buses, which overflowed global routing there when each column
# had its own rows. The registers of one bus fill the rows column by column,
# in bit order. No station starts inside the spine's mouth, where the buses
# of every bank turn into the strip.
set mouth [expr {$east + $::env(HUB_MOUTH)}]
set reach $::env(HUB_STATION_REACH)
set placed 0
foreach bank_inst $banks {
  regexp {u_bank(\d)} [$bank_inst getName] -> bank
  foreach part {request response} pins {req_data rsp_data} {
    set low 1e9
    foreach iterm [$bank_inst getITerms] {
      if {[string match "${pins}*" [[$iterm getMTerm] getName]]} {
        set low [expr {min($low, [ord::dbu_to_microns [[$iterm getBBox] xMin]])}]
      }
    }
    set band [expr {$low > $mouth + $reach ? $station_rows : 0}]
    if {[$bank_inst getOrient] eq "MX"} {
      set own_rows [lrange $rows $band [expr {$band + $station_rows - 1}]]
    } else {
      set own_rows [lreverse [lrange $rows end-[expr {$band + $station_rows - 1}] end-$band]]
    }
    set low [expr {max(min($low, $mouth + $reach), $mouth)}]
    set next {}
    foreach row $own_rows {
      lappend next $low
    }
    set index 0
    foreach entry [lsort -integer -index 0 $registers($bank,$part)] {
      set inst [lindex $entry 1]
      set slot [expr {$index % $station_rows}]
      set row [lindex $own_rows $slot]
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set x [free_site [list $row] [lindex $next $slot] $width $fixed]
      lassign [$row getOrigin] origin_x origin_y
      $inst setOrient [$row getOrient]
      $inst setLocation [ord::microns_to_dbu $x] $origin_y
      $inst setPlacementStatus FIRM
      lappend fixed [list [ord::dbu_to_microns $origin_y] $x [expr {$x + $width}]]
      lset next $slot [expr {$x + $pitch}]
      incr index
      incr placed
    }
  }
}
puts "hub stations: $placed station registers placed in the spine"
