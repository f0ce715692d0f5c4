set constraint_dir [file dirname [info script]]

source $constraint_dir/clocks_shift.tcl

# MODE
# Shift runs every domain on scan_clk. The functional clocks drive only the
# clock controllers' own flops here, whose paths are the same as in the
# functional and capture modes, so they are held low. scan_en stays free: it
# is timed to scan_clk at its budget, and a constant enable on the scan-side
# clock gates would let no scan_clk edge through them in the timer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {clk_core clk_link clk_ring}]

source $constraint_dir/ports_drive.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $constraint_dir/ports_scan.tcl

# EXCEPTIONS
source $constraint_dir/resets_shift.tcl

source $constraint_dir/derates.tcl
