# REGISTER RING
set ring [at_mean_arrival clk_ring]

set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]

set_output_delay {*}$ring -max 1600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]
