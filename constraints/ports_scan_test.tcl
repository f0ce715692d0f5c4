# SCAN PORTS IN FUNC AND CAPTURE
# scan_en is held at 0, so the flops select their functional data and the scan
# ports carry nothing. They are still timed, at the budgets of their
# neighbours on the same clock, so that no port is left unconstrained. Chain 0
# starts in the ring domain; every chain ends in the core domain.
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

set_input_delay {*}$ring -max 1600 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core -max 285 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

set_output_delay {*}$core -max 355 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
