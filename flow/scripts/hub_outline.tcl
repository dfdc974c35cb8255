# Hub outline

# Measure the banks and sum the top's cells
set block [ord::get_db_block]
set bank_width 0.0
set bank_height 0.0
set banks 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set bank_width $width
    set bank_height $height
    incr banks
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$banks != 8} {
  utl::error FLW 920 "hub outline: $banks hardened banks, expected 8"
}

# Derive the height from two rows of banks
# South to north: edge, south row, spine channel, north row, edge.
set site_width 0.054
set row_height 0.270
set margin 1.08
set height [expr {2 * ($bank_height + $::env(HUB_EDGE)) + $::env(HUB_SPINE)}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Size the west strip for the top's placed cells
# The strip holds all of the top's logic at the target utilization over the
# core's full height. The growth factor covers scan flops, the clock tree,
# hold buffers and repair. The stations, which stand in the spine, are
# counted here too and leave a small reserve.
set placed_area [expr {$cell_area * $::env(HUB_GROWTH)}]
set strip_height [expr {$height - 2 * $margin}]
set strip_min [expr {ceil($placed_area / $::env(HUB_UTILIZATION) / $strip_height + $margin)}]

# Derive the width from the aspect ratio
# West to east: logic strip, channel, then columns parted by channels. The
# outline's aspect ratio sets the width, and the strip takes what the bank
# columns leave, so it may be wider than its cells need.
set columns [expr {4 * ($bank_width + $::env(HUB_CHANNEL)) + $::env(HUB_EDGE)}]
set width [expr {max($strip_min + $columns, $::env(HUB_ASPECT) * $height)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set strip [expr {floor(($width - $columns) / $site_width) * $site_width}]
set ::env(HUB_WEST_STRIP) $strip
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "hub outline: cells %.1f um2, placed estimate %.1f um2, west strip %.2f um (at least %.0f um)" \
  $cell_area $placed_area $strip $strip_min]
puts [format "hub outline: bank %.2f x %.2f um, die %.3f x %.3f um, %.0f um2, aspect %.2f" \
  $bank_width $bank_height $width $height [expr {$width * $height}] [expr {$width / $height}]]
