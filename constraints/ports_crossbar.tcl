# CROSSBAR EGRESS
set core [at_mean_arrival clk_core]

set_output_delay {*}$core -max 355 [get_ports {out_valid out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data*}]

# out_ready is not registered at the pin. It selects the output register's
# data and moves the buffer read pointer.
set_input_delay {*}$core -max 355 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# NAK RETURN
set_input_delay {*}$core -max 320 [get_ports {nak_valid nak_data*}]
set_input_delay {*}$core -min 0 [get_ports {nak_valid nak_data*}]

set_output_delay {*}$core -max 355 [get_ports nak_ready]
set_output_delay {*}$core -min 0 [get_ports nak_ready]
