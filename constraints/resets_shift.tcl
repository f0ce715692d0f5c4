# RESETS
# In shift every domain runs on scan_clk, and each reset pin reaches its
# registers around the synchronizer with the bounds of the other modes. The
# zero input delay only gives the paths a launching clock. A pin changes only
# 4 ns clear of every scan_clk rise, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
set_input_delay -clock scan_clk 0 [get_ports {rst_core_n rst_link_n rst_ring_n}]
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_link_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_ring_n}]
