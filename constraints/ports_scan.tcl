# SCAN PORTS
set scan [at_mean_arrival scan_clk]

set_input_delay {*}$scan -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in* scan_en}]

set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the outputs while the
# chains shift, so they take the scan ports' budget.
set held_inputs [get_ports {in_valid in_data* out_ready nak_valid nak_data* evt_valid evt_prefix* evt_len* ring_in_valid ring_in_data*}]
set_input_delay {*}$scan -max 3000 $held_inputs
set_input_delay {*}$scan -min 0 $held_inputs

set ignored_outputs [get_ports {in_ready out_valid out_data* nak_ready evt_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$scan -max 3000 $ignored_outputs
set_output_delay {*}$scan -min 0 $ignored_outputs
