# RESETS
# Each reset pin is asynchronous. It reaches its synchronizer's first stage in
# functional mode and every register of its domain in the test modes, so it is
# bounded to one period of its domain's clock. The zero input delay only gives
# the paths a launching clock. In test mode a pin changes only in shift, with no
# edge of its domain within 4 ns, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_link 0 [get_ports rst_link_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_link_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_ring_n}]
