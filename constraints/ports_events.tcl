# LINK EVENTS
set core [at_mean_arrival clk_core]

set_input_delay {*}$core -max 285 [get_ports {evt_valid evt_prefix* evt_len*}]
set_input_delay {*}$core -min 0 [get_ports {evt_valid evt_prefix* evt_len*}]

set_output_delay {*}$core -max 285 [get_ports evt_ready]
set_output_delay {*}$core -min 0 [get_ports evt_ready]
