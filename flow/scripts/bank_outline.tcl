# Bank outline

# Sum the netlist's area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization of the placed design
# Placed cells are the netlist's cells grown by scan, hold buffers,
# the clock tree and repair, which the growth factor covers.
set placed_area [expr {$cell_area * $::env(BANK_GROWTH) + $macro_area}]
set core_area [expr {$placed_area / $::env(BANK_UTILIZATION)}]
set site_width 0.054
set row_height 0.270
set core_width [expr {sqrt($core_area / $::env(BANK_ASPECT))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Keep room for the macro row and a tapped strip beside it
# A narrower core keeps the width of the row and gives up the aspect ratio.
set macro_row [expr {3 * (2 * 8.36 + $::env(BANK_PIN_CHANNEL)) + 2 * $::env(BANK_PAIR_GAP) + 14.0}]
if {$core_width < $macro_row} {
  utl::warn FLW 901 "bank core width $core_width um is below the macro row's $macro_row um"
  set core_width [expr {ceil($macro_row / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}

# Set the outline
set margin $::env(BANK_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "bank outline: cells %.1f um2, macros %.1f um2, placed estimate %.1f um2" \
  $cell_area $macro_area $placed_area]
puts [format "bank outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
