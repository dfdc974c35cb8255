# Hub detailed placement: release the east density limit

# Remove the partial blockages east of the west strip
# They steer global placement only. Detailed placement refuses the fixed taps
# that stand under any placement blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "hub detailed placement: east density limit released"

# Find the banks' east region and the spine between their rows
# The channel between the strip and the first column borders no bank on its
# west side, so the repeaters that placement put there stay. Moved into the
# spine, they added to the repeaters at its mouth, where every bus enters it.
set row_height 0.270
set east 1e9
set spine_low 0.0
set spine_high 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set east [expr {min($east, [ord::dbu_to_microns [$box xMin]])}]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# Move the cells east of the strip that lie outside the spine into it
# Only bus repeaters and the stations belong there, and every bank pin is on
# the spine edge. A repeater that repair left in an edge row or a channel
# drags its wire over a bank, so it is moved to the nearest spine row at the
# same x, and detailed placement legalizes it there.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x_um [ord::dbu_to_microns $x]
  set y_um [ord::dbu_to_microns $y]
  set top [expr {$y_um + [ord::dbu_to_microns [$master getHeight]]}]
  if {$x_um < $east || ($y_um >= $spine_low && $top <= $spine_high)} {
    continue
  }
  if {$y_um < $spine_low} {
    set y_um $spine_low
  } else {
    set y_um [expr {$spine_high - 2 * $row_height}]
  }
  $inst setLocation $x [ord::microns_to_dbu $y_um]
  incr moved
}
puts "hub detailed placement: $moved cells moved from the edge rows and channels into the spine"
