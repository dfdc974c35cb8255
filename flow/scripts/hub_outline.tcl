# Hub outline

# Measure the bank
set block [ord::get_db_block]
set bank_width 0.0
set bank_height 0.0
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set bank_width [ord::dbu_to_microns [$master getWidth]]
    set bank_height [ord::dbu_to_microns [$master getHeight]]
    incr banks
  }
}
if {$banks != 8} {
  utl::error FLW 920 "hub outline: $banks hardened banks, expected 8"
}

# Derive the outline from four columns and two rows of banks
# West to east: logic strip, channel, then columns parted by channels.
# South to north: edge, south row, spine channel, north row, edge.
set site_width 0.054
set row_height 0.270
set width [expr {$::env(HUB_WEST_STRIP) + 4 * ($bank_width + $::env(HUB_CHANNEL)) + $::env(HUB_EDGE)}]
set height [expr {2 * ($bank_height + $::env(HUB_EDGE)) + $::env(HUB_SPINE)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]
puts [format "hub outline: bank %.2f x %.2f um, die %.3f x %.3f um" $bank_width $bank_height $width $height]
