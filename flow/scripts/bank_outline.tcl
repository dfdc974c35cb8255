# Bank outline

# Sum the netlist's area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_width $width
    set macro_height $height
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Size the core for the target utilization of the placed design
# Placed cells are the netlist's cells grown by scan, hold buffers,
# the clock tree and repair, which the growth factor covers.
set placed_area [expr {$cell_area * $::env(BANK_GROWTH) + $macro_area}]
set core_area [expr {$placed_area / $::env(BANK_UTILIZATION)}]

# Take the height from a column of three register files
# The register files stand in two columns of three on the east and west
# edges, so the core is as tall as one column and its gaps.
set site_width 0.054
set row_height 0.270
set column [expr {3 * $macro_height + 2 * $::env(BANK_STACK_GAP)}]
set core_height [expr {ceil($column / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Keep the outline that chip integration holds
# The sized width is still reported, so that growth inside the held outline
# shows in the log.
set margin $::env(BANK_CORE_MARGIN)
if {[info exists ::env(BANK_DIE_WIDTH)] && $::env(BANK_DIE_WIDTH) ne ""} {
  puts [format "bank outline: %.1f um2 at %.0f%% would size the core %.3f um wide" \
    $placed_area [expr {100 * $::env(BANK_UTILIZATION)}] $core_width]
  set core_width [expr {round(($::env(BANK_DIE_WIDTH) - 2 * $margin) / $site_width) * $site_width}]
  puts [format "bank outline: held at %.3f um, an estimated %.1f%% of the core" \
    $::env(BANK_DIE_WIDTH) [expr {100 * $placed_area / ($core_width * $core_height)}]]
}

# Leave the logic between the columns wide enough for the pins
set logic_width [expr {$core_width - 2 * ($macro_width + $::env(MACRO_ROWS_HALO_X))}]
if {$logic_width < $::env(BANK_LOGIC_MIN_WIDTH)} {
  utl::error FLW 901 [format "bank logic between the register file columns is %.1f um wide, below %.1f um" \
    $logic_width $::env(BANK_LOGIC_MIN_WIDTH)]
}

# Set the outline
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "bank outline: cells %.1f um2, macros %.1f um2, placed estimate %.1f um2" \
  $cell_area $macro_area $placed_area]
puts [format "bank outline: die %.3f x %.3f um, core %.3f x %.3f um, logic %.1f um wide" \
  $die_width $die_height $core_width $core_height $logic_width]
