# Bank power grid: thin the via stacks over the logic

set block [ord::get_db_block]

# Find the logic between the register file columns
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $middle} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}

# Join the middle straps to fewer rails
# Every net between the two columns crosses the middle of the logic east-
# west on M2 or M4. Each M5 strap there joins the rails by stacks of vias,
# whose M2 and M4 landings take part of those tracks, and global routing ran
# a track short on 8 to 10 edges beside the straps nearest the middle. Each
# strap within BANK_THIN_SPAN of the middle keeps the stacks on every
# BANK_RAIL_EVERY-th rail of its net, staggered from strap to strap. The
# straps outside keep every stack: with all of the logic's straps thinned,
# the cells at the logic's west edge dropped 1.30% (run bank-signoff-3).
set rail_every $::env(BANK_RAIL_EVERY)
set half_span [expr {[ord::microns_to_dbu $::env(BANK_THIN_SPAN)] / 2}]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set stack_layers {M2 M3 M4}
set margin [expr {[$block getDbUnitsPerMicron] / 10}]
set removed 0
set kept 0
foreach name {VDD VSS} {
  set straps {}
  set parts {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $west || [$box xMax] > $east} {
        continue
      }
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps $box
        continue
      }
      if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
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
  if {[llength $parts] == 0 || [llength $straps] == 0} {
    utl::error FLW 903 "bank grid: no straps or via stacks of $name over the logic"
  }
  set first_rail [tcl::mathfunc::min {*}[lmap part $parts {expr {[lindex $part 4] ? [lindex $part 2] : [continue]}}]]
  set straps [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps]
  set index 0
  foreach strap $straps {
    set center [expr {([$strap xMin] + [$strap xMax]) / 2}]
    if {abs($center - ($west + $east) / 2) > $half_span} {
      continue
    }
    foreach part $parts {
      lassign $part low_x high_x center_y box stacked
      if {$low_x < [$strap xMin] - $margin || $high_x > [$strap xMax] + $margin || !$stacked} {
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
puts "bank grid: straps within $::env(BANK_THIN_SPAN) um of the middle joined to one rail in $rail_every, $kept via and fill shapes kept, $removed removed"

# Stop on a supply net that the thinning cut apart
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
