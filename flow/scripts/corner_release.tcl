# Corner blockage release

# The partial blockage at the notch's corner has steered global placement.
# Detailed placement refuses the taps under it, so it goes before legalization.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Floorplan: $released partial blockages released before detailed placement"
