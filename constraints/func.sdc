set constraint_dir [file dirname [info script]]

source $constraint_dir/clocks_func.tcl

# MODE
# Functional operation holds both test inputs low, and the tester is not
# connected, so scan_clk stays low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

source $constraint_dir/ports_drive.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $constraint_dir/ports_link.tcl
source $constraint_dir/ports_crossbar.tcl
source $constraint_dir/ports_events.tcl
source $constraint_dir/ports_ring.tcl
source $constraint_dir/ports_scan_test.tcl

# EXCEPTIONS
source $constraint_dir/resets.tcl
source $constraint_dir/crossings.tcl

# LOCKUP LATCHES
# Each lockup latch feeds the scan input of the first stage of a
# synchronizer in the next domain, which scan_en deselects in this mode.
# The path crosses between unrelated clocks into that synchronizer, and is
# bounded by one core period without clock latency with no hold relation,
# as every crossing is. The latches come with the chains, so the layout
# flow, which reads its own constraints before stitching, leaves these
# paths untimed.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay -ignore_clock_latency 709 -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

source $constraint_dir/derates.tcl
