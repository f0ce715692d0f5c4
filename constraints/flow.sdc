# The flow reads a copy of this file from its results folder, so the pieces
# are found beside the file that FLOW_SDC names.
if {[info exists ::env(FLOW_SDC)]} {
  set constraint_dir [file dirname $::env(FLOW_SDC)]
} else {
  set constraint_dir [file dirname [info script]]
}

source $constraint_dir/clocks_func.tcl

source $constraint_dir/clocks_shift.tcl

# MODE
# test_mode and scan_en stay free, so that the scan paths, which share the
# functional trees, are timed and get hold repair at the functional clocks.
# scan_clk stops at the scan side's clock gates, whose enables it times, so
# that the trees below the clock switches carry the functional clocks alone.
set_disable_timing -from CLK -to GCLK [get_cells {u_clock_ctrl_core.u_gate_scan.u_icg u_clock_ctrl_link.u_gate_scan.u_icg u_clock_mux_ring.u_gate_scan.u_icg}]

source $constraint_dir/ports_drive.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $constraint_dir/ports_link.tcl
source $constraint_dir/ports_crossbar.tcl
source $constraint_dir/ports_events.tcl
source $constraint_dir/ports_ring.tcl

# TEST PORTS
# test_mode is a strap that changes only while every clock is stopped. The
# zero input delay only names a clock for it.
set_input_delay -clock clk_core 0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# scan_en changes only while the scan clock is quiet. It must settle at every
# scan enable, and at the clock controllers' synchronizers, within one core
# cycle, and has no hold relation to any functional clock. The zero input
# delay only gives the paths a launching clock.
set_input_delay -clock clk_core 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 709 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# The scan ports take the budgets of the functional modes, which give the
# first and last flop of each chain setup and hold repair at the port.
source $constraint_dir/ports_scan_test.tcl

# EXCEPTIONS
source $constraint_dir/resets.tcl
source $constraint_dir/crossings.tcl
source $constraint_dir/scan_lockup.tcl

source $constraint_dir/derates.tcl
