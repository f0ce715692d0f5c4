# Buteo-RTE sign-off limits, from the specification.
# Targets hold at SS (0.63 V, 100 C) for setup and at FF for hold.

kind = "block"
kit = "asap7"
cells = 107000                 # ceiling: twice the 53,478 cells that the frozen RTL synthesizes to at four lanes

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 0.8

# CLOCKS
# Each entry names its modes, so that shift is not held to a functional clock.

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_link"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
# Budgets count from the mean clock arrival at the registers.
# in_ready, out_ready, nak_ready and evt_ready have no stated budget. The
# specification gives each the larger stated delay of the same neighbour.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "nak_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "evt_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]

# GOALS
# Figures from the testbench's workload run (FIGURE lines).

[[goal]]
figure = "bench_lookup_rate_pct"         # lookups per core cycle, in percent of the lane count, while the FIFO is backlogged
min = 100

[[goal]]
figure = "bench_lookup_latency_cycles"   # FIFO output register to egress register, without contention
max = 8

# OUTLINE
# The 2:1 die whose core holds the routed cells, taps and macros at 63%
# utilization, from the routed cell area of the frozen RTL (452.3 x 226.1 um).

[[goal]]
figure = "die_area_um2"
max = 102300
