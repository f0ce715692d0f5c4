set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_read_ptr.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_read_ptr.stage1*/D]
