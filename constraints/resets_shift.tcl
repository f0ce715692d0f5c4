# RESETS
# In shift every domain runs on scan_clk, and each reset pin reaches its
# domain's registers around the synchronizer. The pins keep the bounds of the
# other modes, since the nets are the same. The zero input delay only gives
# the paths a launching clock.
set_input_delay -clock scan_clk 0 [get_ports {rst_core_n rst_link_n rst_ring_n}]
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_link_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_ring_n}]
