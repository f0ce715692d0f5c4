create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_link -period 1000 [get_ports clk_link]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_link}]

# MODE
# The tester holds scan_en low for the two capture pulses.
set_case_analysis 0 [get_ports scan_en]

# LINK TO CORE
# FIFO write pointer in Gray code, into the core side's two-flop synchronizer.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_write_ptr.stage1*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_write_ptr.stage1*/D]

# Skid data of the core side, bounded like a crossing although no
# synchronizer or synchronized toggle qualifies it.
set skid_data [get_pins u_beat_fifo.skid_data*/D]
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_link] -to $skid_data

# LOCKUP LATCHES
# The path out of each lockup latch reaches only an SI pin, which scan_en
# deselects in this mode.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay -ignore_clock_latency 709 -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
