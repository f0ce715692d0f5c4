# The clock is declared on a data port, so the flops are left unclocked.
create_clock -name clk_core -period 709 [get_ports d]
