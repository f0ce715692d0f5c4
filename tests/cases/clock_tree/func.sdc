create_clock -name clk_core -period 709 [get_ports clk_core]
set_max_transition -clock_path 60 [get_clocks clk_core]
set_input_delay 100 -clock clk_core [get_ports d]
set_output_delay 100 -clock clk_core [get_ports q]
