# CROSSINGS
# Every path between clk_link, clk_core and clk_ring ends at the first stage of
# a two-flop synchronizer, or at a register that takes data held stable behind
# a synchronized toggle. Each is bounded to one core cycle, the shortest
# period of either side, with clock latency left out, and has no hold check.
# A bus whose destination must see at most one change per sample is bounded
# to half a core cycle, 354 ps, instead. That leaves the other 354 ps for the
# skews of the two clocks (under 60 ps on clk_core and 30 ps on clk_link), so
# its bits spread by less than one core cycle, the shortest time between two
# changes.

# LINK TO CORE
# FIFO write pointer in Gray code. The half-cycle bound keeps the spread of its
# bits under one core cycle, so the core side samples at most one change.
set_max_delay -ignore_clock_latency 354 -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_write_ptr.stage1*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_write_ptr.stage1*/D]

# Flush request of the reset handshake, a level held until acknowledged.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_flush_req.stage1*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_beat_fifo.u_sync_flush_req.stage1*/D]

# CORE TO LINK
# FIFO read pointer in Gray code, which can change every core cycle. The
# half-cycle bound keeps the spread of its bits under one core cycle, so the
# link side samples at most one change.
set_max_delay -ignore_clock_latency 354 -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_read_ptr.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_read_ptr.stage1*/D]

# Flush acknowledge and core wait of the reset handshake, the two bits of the
# core side's state register. The state steps in a Gray code and can step in
# successive core cycles, so it takes the half-cycle bound of the pointers,
# and the link side samples only states that the core side has held.
set_max_delay -ignore_clock_latency 354 -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_flush.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ingress.u_sync_flush.stage1*/D]

# RING TO CORE
# Request toggle and the ring side's reset flag. The ring side never changes
# the two at the same edge, and one ring cycle is far longer than this bound,
# so the core samples only states that the ring side has held.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_ring] -to [get_pins u_csr.u_sync_ring.stage1*/D]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins u_csr.u_sync_ring.stage1*/D]

# Request fields, held by the ring side from the toggle until the next request
# and taken by the core only after the synchronized toggle has arrived.
set request_fields [get_pins {u_csr.cmd_write*/D u_csr.cmd_addr*/D u_csr.cmd_data*/D}]
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_ring] -to $request_fields
set_false_path -hold -from [get_clocks clk_ring] -to $request_fields

# CORE TO RING
# Acknowledge toggle.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_pins u_ring_node.u_sync_core.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ring_node.u_sync_core.stage1*/D]

# Response fields. The core changes them only together with its acknowledge
# toggle and holds them until the next request, and the ring side takes them
# after the synchronized toggle.
set response_fields [get_pins {u_ring_node.answer_done*/D u_ring_node.answer_data*/D}]
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to $response_fields
set_false_path -hold -from [get_clocks clk_core] -to $response_fields
