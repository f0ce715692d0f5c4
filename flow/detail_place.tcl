# The density caps on the spine foot steer global placement only. They would
# bar the taps under them in the placement check, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SETUP REPAIR
# The placement report judges timing before the clock tree, so long wires to
# the ports and macro outputs are buffered here rather than left to the tree
# stage.
estimate_parasitics -placement
repair_timing_helper -setup
