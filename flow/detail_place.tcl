# The density caps on the spine foot steer global placement only. They would
# bar the taps under them in the placement check, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
