# The clock port is driven through a small buffer into a large load, and no
# clock slew limit is set. Counted from the ideal edge, the buffer's delay
# would put both flops over the insertion limit.
create_clock -name clk_core -period 709 [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 40 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports d]
set_output_delay 100 -clock clk_core [get_ports q]
