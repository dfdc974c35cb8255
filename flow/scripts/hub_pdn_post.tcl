# Hub power grid: thin the straps of the spine

set block [ord::get_db_block]

# Find the spine between the bank rows
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}

# Join the spine's straps to fewer rails
# Each M5 strap that stands in the spine alone is joined to the rails by
# stacks of vias, whose M3 and M4 landings take tracks from the buses that
# cross the spine. With every stack in place, global routing overflowed
# where the straps stand. With no straps, the rails were fed only from the
# channels, a bank width apart, and the stations between them dropped
# 120 mV. Each strap now keeps the stacks on every
# HUB_SPINE_RAIL_EVERY-th rail of its net, staggered from strap to strap, so
# that every rail is fed at that many strap pitches and each strap's column
# keeps most of its tracks.
set rail_every $::env(HUB_SPINE_RAIL_EVERY)
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set m5 [[[ord::get_db] getTech] findLayer M5]
# Only the cuts from M2 up to M5 and their fill stand in the strap's column.
# The M1 to M2 arrays run along whole rails, and the stacks up to M8 join the
# strap to the mesh above.
set stack_layers {M2 M3 M4}
set margin [expr {[$block getDbUnitsPerMicron] / 10}]
set removed 0
set kept 0
foreach name {VDD VSS} {
  set straps {}
  set parts {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        continue
      }
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps $box
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set layer [[$box getTechLayer] getName]
      } else {
        continue
      }
      lappend parts [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] $box \
        [expr {$layer in $stack_layers}]]
    }
  }
  if {[llength $parts] == 0} {
    continue
  }
  set first_rail [tcl::mathfunc::min {*}[lmap part $parts {expr {[lindex $part 4] ? [lindex $part 2] : [continue]}}]]
  set straps [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps]
  set index 0
  foreach strap $straps {
    foreach part $parts {
      lassign $part low_x high_x center_y box stacked
      if {$low_x < [$strap xMin] - $margin || $high_x > [$strap xMax] + $margin} {
        continue
      }
      if {!$stacked} {
        continue
      }
      set rail [expr {round(double($center_y - $first_rail) / $rail_pitch)}]
      if {($rail - $index) % $rail_every == 0} {
        incr kept
      } else {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    incr index
  }
}
puts "hub grid: spine straps joined to one rail in $rail_every, $kept via and fill shapes kept, $removed removed"

# Stop on a supply net that the thinning cut apart
# Cells are not placed yet, so only fixed ones count.
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
