# SCAN ORDER
source [file dirname [info script]]/scan_reorder.tcl

# REPAIR
# Port budgets count from the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/../constraints/scan_lockup.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
