# CROSSINGS
# Every path between clk_link, clk_core and clk_ring ends at the first stage of
# a two-flop synchronizer, or at a register that takes data held stable behind
# a synchronized toggle. Each is bounded to one core cycle, the shortest
# period of either side, with clock latency left out, and has no hold check.

# LINK TO CORE
# FIFO write pointer in Gray code. The bound keeps the skew between its bits
# under one cycle of either clock, so the core side samples at most one change.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_write_ptr.stage1*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_write_ptr.stage1*/D]

# Flush request of the reset handshake, a level held until acknowledged.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_flush_req.stage1*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_flush_req.stage1*/D]

# CORE TO LINK
# FIFO read pointer in Gray code, bounded like the write pointer.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_read_ptr.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_read_ptr.stage1*/D]

# Flush acknowledge and core wait of the reset handshake, levels from the
# core side's state register.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_flush.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_flush.stage1*/D]

# RING TO CORE
# Request toggle and the ring side's reset flag.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_ring] -to [get_pins u_csr.u_sync_ring.stage1*/D]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins u_csr.u_sync_ring.stage1*/D]

# Request fields, held by the ring side from the toggle until the next request
# and taken by the core only after the synchronized toggle has arrived.
set request_fields [get_pins {u_csr.cmd_write*/D u_csr.cmd_addr*/D u_csr.cmd_data*/D}]
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_ring] -to $request_fields
set_false_path -hold -from [get_clocks clk_ring] -to $request_fields

# CORE TO RING
# Acknowledge toggle and the core side's reset flag.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_pins u_ring_node.u_sync_core.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ring_node.u_sync_core.stage1*/D]

# Response fields, held by the core from its acknowledge until the next
# request and taken by the ring side after the synchronized toggle.
set response_fields [get_pins {u_ring_node.answer_done*/D u_ring_node.answer_data*/D}]
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to $response_fields
set_false_path -hold -from [get_clocks clk_core] -to $response_fields
