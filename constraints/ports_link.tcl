# LINK INGRESS
set link [at_mean_arrival clk_link]

set_input_delay {*}$link -max 450 [get_ports {in_valid in_data*}]
set_input_delay {*}$link -min 0 [get_ports {in_valid in_data*}]

set_output_delay {*}$link -max 450 [get_ports in_ready]
set_output_delay {*}$link -min 0 [get_ports in_ready]
