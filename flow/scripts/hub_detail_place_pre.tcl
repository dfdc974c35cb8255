# Hub detailed placement: release the east density limit

# Remove the partial blockage east of the west strip
# It steers global placement only. Detailed placement refuses the fixed taps
# that stand under any placement blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "hub detailed placement: east density limit released"
