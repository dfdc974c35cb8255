# Hub power grid: clear the straps from the spine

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

# Drop the M5 straps that stand in the spine alone
# Each strap there is joined to every rail by a stack of vias, whose M3 and M4
# landings take tracks from the buses at the spine's horizontal cuts, and
# global routing overflowed at those cuts. The spine's rails run on through
# the channels, so they are fed by the full-height straps there and in the
# west strip, at most one bank width apart.
set m5 [[[ord::get_db] getTech] findLayer M5]
set removed 0
foreach name {VDD VSS} {
  set segments {}
  set parts {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        continue
      }
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend segments [list [$box xMin] $box]
      } elseif {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        lappend parts [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
      }
    }
  }
  set parts [lsort -integer -index 0 $parts]
  foreach segment $segments {
    set strap [lindex $segment 1]
    set low_x [$strap xMin]
    set high_x [$strap xMax]
    set kept {}
    foreach part $parts {
      lassign $part center_x box
      if {$center_x >= $low_x && $center_x <= $high_x} {
        odb::dbSBox_destroy $box
        incr removed
      } else {
        lappend kept $part
      }
    }
    set parts $kept
    odb::dbSBox_destroy $strap
  }
}
puts "hub grid: spine straps removed, $removed vias and fill shapes with them"
