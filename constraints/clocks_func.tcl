# CLOCKS
# The clock controllers and the ring clock mux pass the port clocks on, so
# every register clock is one of these three.
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_link -period 1000 [get_ports clk_link]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_link clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
