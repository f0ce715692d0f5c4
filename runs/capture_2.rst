At-speed capture closure and timing exceptions on run 8
=======================================================

This record reads the reports of signoff-6, the whole sign-off run on run 8,
the closing layout, with ``make capture-exceptions SIGNOFF_RUN=`` set to that
run's folder (``scripts/exceptions.py`` at commit 4479cb9). Nothing was timed
again. The tables below were written by the script and are copied here
unedited. The script passed all 24 of its items.

In capture each clock controller passes two pulses of its port clock at full
rate, so clk_core and clk_link close at their functional periods. capture.sdc
sources the same clock file as func.sdc, which applies 21 ps of setup
uncertainty on clk_core, 30 ps on clk_link and 8 ps of hold uncertainty on
both. The script read each value as the timer did in the mode and on every
path of the setup report at SS and the hold report at FF, and every one
matched. Capture and func give the same figures, since both modes clock the
same registers through the same controllers at the same latencies.

Since signoff-5 the chains enter each new clock domain at a synchronizer's
first stage, so both lockup latch paths of chain 0 now end at the scan input
of a synchronizer (``scan_lockup_0`` into ``u_ingress.u_sync_flush.stage1[1]``
and ``scan_lockup_1`` into ``u_beat_fifo.u_sync_write_ptr.stage1[1]``), and the
script's crossing rule passes in func and capture. The hold false path from
the reset pins in shift and capture is covered by the bench's port checker
``reset_pin_quiet``.

The 6,468 excepted endpoints of the sign-off run add up in the last table:
140 in func, 3,100 in shift and 3,228 in capture. A crossing's max-delay
bound and its hold false path cover the same endpoints, and func and capture
read the same crossing and reset files, so an endpoint is counted once for
each exception and mode that covers it.

.. list-table:: Closure by clock
   :header-rows: 1
   :widths: 8 8 8 30 8 8 30 8

   * - Mode
     - Clock
     - Setup WNS at SS (ps)
     - Worst setup path
     - Setup uncertainty (ps)
     - Hold WNS at FF (ps)
     - Worst hold path
     - Hold uncertainty (ps)
   * - capture
     - clk_core
     - +19.5
     - ``u_beat_fifo.gen_bank[3].u_sram.gen_macro.u_macro`` to ``u_beat_fifo.fifo_draining[1]$_DFF_P_``
     - 21
     - +8.6
     - ``u_replay.mark_word[5]$_DFF_P_`` to ``u_replay.mark_word[6]$_DFF_P_``
     - 8
   * - capture
     - clk_link
     - +199.8
     - ``in_valid`` to ``u_ingress.u_gate_pin.u_icg``
     - 30
     - +7.6
     - ``in_data[428]`` to ``u_ingress.pin_data[428]$_DFF_P_``
     - 8
   * - func
     - clk_core
     - +19.5
     - ``u_beat_fifo.gen_bank[3].u_sram.gen_macro.u_macro`` to ``u_beat_fifo.fifo_draining[1]$_DFF_P_``
     - 21
     - +8.6
     - ``u_replay.mark_word[5]$_DFF_P_`` to ``u_replay.mark_word[6]$_DFF_P_``
     - 8
   * - func
     - clk_link
     - +199.8
     - ``in_valid`` to ``u_ingress.u_gate_pin.u_icg``
     - 30
     - +7.6
     - ``in_data[428]`` to ``u_ingress.pin_data[428]$_DFF_P_``
     - 8

.. list-table:: Excepted endpoints by exception and mode
   :header-rows: 1
   :widths: 10 14 22 5 5 5 16 8 25

   * - Constraint
     - Exception
     - Covers
     - func
     - shift
     - capture
     - Synchronizer
     - Proof or assertion
     - Written reason
   * - ``capture.sdc:36``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from cells ``scan_lockup_*``
     - -
     - -
     - 2
     - ``u_beat_fifo.u_sync_write_ptr (scan input), u_ingress.u_sync_flush (scan input)``
     - n/a
     - Each lockup latch feeds the scan input of the first stage of a synchronizer in the next domain, which scan_en deselects in this mode. The path crosses between unrelated clocks into that synchronizer, and is bounded by one core period without clock latency with no hold relation, as every crossing is. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
   * - ``capture.sdc:37``
     - ``set_false_path -hold``
     - from cells ``scan_lockup_*``
     - -
     - -
     - 2
     - ``u_beat_fifo.u_sync_write_ptr (scan input), u_ingress.u_sync_flush (scan input)``
     - n/a
     - Each lockup latch feeds the scan input of the first stage of a synchronizer in the next domain, which scan_en deselects in this mode. The path crosses between unrelated clocks into that synchronizer, and is bounded by one core period without clock latency with no hold relation, as every crossing is. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
   * - ``crossings.tcl:10``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_link``, to pins ``u_beat_fifo.u_sync_write_ptr.stage1*/D``
     - 7
     - -
     - 7
     - ``u_beat_fifo.u_sync_write_ptr``
     - n/a
     - FIFO write pointer in Gray code. The bound keeps the skew between its bits under one cycle of either clock, so the core side samples at most one change.
   * - ``crossings.tcl:11``
     - ``set_false_path -hold``
     - from clocks ``clk_link``, to pins ``u_beat_fifo.u_sync_write_ptr.stage1*/D``
     - 7
     - -
     - 7
     - ``u_beat_fifo.u_sync_write_ptr``
     - n/a
     - FIFO write pointer in Gray code. The bound keeps the skew between its bits under one cycle of either clock, so the core side samples at most one change.
   * - ``crossings.tcl:14``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_link``, to pins ``u_beat_fifo.u_sync_flush_req.stage1*/D``
     - 1
     - -
     - 1
     - ``u_beat_fifo.u_sync_flush_req``
     - n/a
     - Flush request of the reset handshake, a level held until acknowledged.
   * - ``crossings.tcl:15``
     - ``set_false_path -hold``
     - from clocks ``clk_link``, to pins ``u_beat_fifo.u_sync_flush_req.stage1*/D``
     - 1
     - -
     - 1
     - ``u_beat_fifo.u_sync_flush_req``
     - n/a
     - Flush request of the reset handshake, a level held until acknowledged.
   * - ``crossings.tcl:19``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_core``, to pins ``u_ingress.u_sync_read_ptr.stage1*/D``
     - 7
     - -
     - 7
     - ``u_ingress.u_sync_read_ptr``
     - n/a
     - FIFO read pointer in Gray code, bounded like the write pointer.
   * - ``crossings.tcl:20``
     - ``set_false_path -hold``
     - from clocks ``clk_core``, to pins ``u_ingress.u_sync_read_ptr.stage1*/D``
     - 7
     - -
     - 7
     - ``u_ingress.u_sync_read_ptr``
     - n/a
     - FIFO read pointer in Gray code, bounded like the write pointer.
   * - ``crossings.tcl:24``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_core``, to pins ``u_ingress.u_sync_flush.stage1*/D``
     - 2
     - -
     - 2
     - ``u_ingress.u_sync_flush``
     - n/a
     - Flush acknowledge and core wait of the reset handshake, levels from the core side's state register.
   * - ``crossings.tcl:25``
     - ``set_false_path -hold``
     - from clocks ``clk_core``, to pins ``u_ingress.u_sync_flush.stage1*/D``
     - 2
     - -
     - 2
     - ``u_ingress.u_sync_flush``
     - n/a
     - Flush acknowledge and core wait of the reset handshake, levels from the core side's state register.
   * - ``crossings.tcl:29``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_ring``, to pins ``u_csr.u_sync_ring.stage1*/D``
     - 2
     - -
     - 2
     - ``u_csr.u_sync_ring``
     - n/a
     - Request toggle and the ring side's reset flag.
   * - ``crossings.tcl:30``
     - ``set_false_path -hold``
     - from clocks ``clk_ring``, to pins ``u_csr.u_sync_ring.stage1*/D``
     - 2
     - -
     - 2
     - ``u_csr.u_sync_ring``
     - n/a
     - Request toggle and the ring side's reset flag.
   * - ``crossings.tcl:35``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_ring``, to pins ``u_csr.cmd_write*/D u_csr.cmd_addr*/D u_csr.cmd_data*/D``
     - 24
     - -
     - 24
     - ``u_csr.u_sync_ring (qualifies the held field)``
     - n/a
     - Request fields, held by the ring side from the toggle until the next request and taken by the core only after the synchronized toggle has arrived.
   * - ``crossings.tcl:36``
     - ``set_false_path -hold``
     - from clocks ``clk_ring``, to pins ``u_csr.cmd_write*/D u_csr.cmd_addr*/D u_csr.cmd_data*/D``
     - 24
     - -
     - 24
     - ``u_csr.u_sync_ring (qualifies the held field)``
     - n/a
     - Request fields, held by the ring side from the toggle until the next request and taken by the core only after the synchronized toggle has arrived.
   * - ``crossings.tcl:40``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_core``, to pins ``u_ring_node.u_sync_core.stage1*/D``
     - 2
     - -
     - 2
     - ``u_ring_node.u_sync_core``
     - n/a
     - Acknowledge toggle and the core side's reset flag.
   * - ``crossings.tcl:41``
     - ``set_false_path -hold``
     - from clocks ``clk_core``, to pins ``u_ring_node.u_sync_core.stage1*/D``
     - 2
     - -
     - 2
     - ``u_ring_node.u_sync_core``
     - n/a
     - Acknowledge toggle and the core side's reset flag.
   * - ``crossings.tcl:46``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from clocks ``clk_core``, to pins ``u_ring_node.answer_done*/D u_ring_node.answer_data*/D``
     - 17
     - -
     - 17
     - ``u_ring_node.u_sync_core (qualifies the held field)``
     - n/a
     - Response fields, held by the core from its acknowledge until the next request and taken by the ring side after the synchronized toggle.
   * - ``crossings.tcl:47``
     - ``set_false_path -hold``
     - from clocks ``clk_core``, to pins ``u_ring_node.answer_done*/D u_ring_node.answer_data*/D``
     - 17
     - -
     - 17
     - ``u_ring_node.u_sync_core (qualifies the held field)``
     - n/a
     - Response fields, held by the core from its acknowledge until the next request and taken by the ring side after the synchronized toggle.
   * - ``func.sdc:36``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from cells ``scan_lockup_*``
     - 2
     - -
     - -
     - ``u_beat_fifo.u_sync_write_ptr (scan input), u_ingress.u_sync_flush (scan input)``
     - n/a
     - Each lockup latch feeds the scan input of the first stage of a synchronizer in the next domain, which scan_en deselects in this mode. The path crosses between unrelated clocks into that synchronizer, and is bounded by one core period without clock latency with no hold relation, as every crossing is. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
   * - ``func.sdc:37``
     - ``set_false_path -hold``
     - from cells ``scan_lockup_*``
     - 2
     - -
     - -
     - ``u_beat_fifo.u_sync_write_ptr (scan input), u_ingress.u_sync_flush (scan input)``
     - n/a
     - Each lockup latch feeds the scan input of the first stage of a synchronizer in the next domain, which scan_en deselects in this mode. The path crosses between unrelated clocks into that synchronizer, and is bounded by one core period without clock latency with no hold relation, as every crossing is. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
   * - ``resets.tcl:10``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from ports ``rst_core_n``
     - 2
     - -
     - 1476
     - ``u_reset_sync_core.u_sync``; none, the pin acts directly
     - n/a
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode a pin changes only in shift, with no edge of its domain within 4 ns, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets.tcl:11``
     - ``set_max_delay 1000 -ignore_clock_latency``
     - from ports ``rst_link_n``
     - 2
     - -
     - 19
     - ``u_reset_sync_link.u_sync``; none, the pin acts directly
     - n/a
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode a pin changes only in shift, with no edge of its domain within 4 ns, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets.tcl:12``
     - ``set_max_delay 4000 -ignore_clock_latency``
     - from ports ``rst_ring_n``
     - 2
     - -
     - 55
     - ``u_reset_sync_ring.u_sync``; none, the pin acts directly
     - n/a
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode a pin changes only in shift, with no edge of its domain within 4 ns, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets.tcl:13``
     - ``set_false_path -hold``
     - from ports ``rst_core_n rst_link_n rst_ring_n``
     - 6
     - -
     - 1550
     - ``u_reset_sync_core.u_sync, u_reset_sync_link.u_sync, u_reset_sync_ring.u_sync``; none, the pin acts directly
     - tb/buteo_rte_tb.sv
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode a pin changes only in shift, with no edge of its domain within 4 ns, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:7``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from ports ``rst_core_n``
     - -
     - 1476
     - -
     - none, the pin acts directly
     - n/a
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only 4 ns clear of every scan_clk rise, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:8``
     - ``set_max_delay 1000 -ignore_clock_latency``
     - from ports ``rst_link_n``
     - -
     - 19
     - -
     - none, the pin acts directly
     - n/a
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only 4 ns clear of every scan_clk rise, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:9``
     - ``set_max_delay 4000 -ignore_clock_latency``
     - from ports ``rst_ring_n``
     - -
     - 55
     - -
     - none, the pin acts directly
     - n/a
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only 4 ns clear of every scan_clk rise, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:10``
     - ``set_false_path -hold``
     - from ports ``rst_core_n rst_link_n rst_ring_n``
     - -
     - 1550
     - -
     - none, the pin acts directly
     - tb/buteo_rte_tb.sv
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only 4 ns clear of every scan_clk rise, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - total
     - 
     - 
     - 140
     - 3100
     - 3228
     - 6468 in all
     - 
     - 

.. list-table:: Case analysis and disabled arcs (no excepted endpoints)
   :header-rows: 1
   :widths: 15 40 45

   * - Constraint
     - Command
     - Written reason
   * - ``capture.sdc:8``
     - ``set_case_analysis 1 [get_ports test_mode]``
     - At-speed capture: each clock controller gives two pulses of its port clock after the fall of scan_en, and the tester holds scan_clk low meanwhile.
   * - ``capture.sdc:9``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - At-speed capture: each clock controller gives two pulses of its port clock after the fall of scan_en, and the tester holds scan_clk low meanwhile.
   * - ``capture.sdc:10``
     - ``set_case_analysis 0 [get_ports scan_clk]``
     - At-speed capture: each clock controller gives two pulses of its port clock after the fall of scan_en, and the tester holds scan_clk low meanwhile.
   * - ``func.sdc:8``
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Functional operation holds both test inputs low, and the tester is not connected, so scan_clk stays low.
   * - ``func.sdc:9``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Functional operation holds both test inputs low, and the tester is not connected, so scan_clk stays low.
   * - ``func.sdc:10``
     - ``set_case_analysis 0 [get_ports scan_clk]``
     - Functional operation holds both test inputs low, and the tester is not connected, so scan_clk stays low.
   * - ``shift.sdc:11``
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Shift runs every domain on scan_clk. The functional clocks drive only the clock controllers' own flops here, whose paths are the same as in the functional and capture modes, so they are held low. scan_en stays free: it is timed to scan_clk at its budget, and a constant enable on the scan-side clock gates would let no scan_clk edge through them in the timer.
   * - ``shift.sdc:12``
     - ``set_case_analysis 0 [get_ports {clk_core clk_link clk_ring}]``
     - Shift runs every domain on scan_clk. The functional clocks drive only the clock controllers' own flops here, whose paths are the same as in the functional and capture modes, so they are held low. scan_en stays free: it is timed to scan_clk at its budget, and a constant enable on the scan-side clock gates would let no scan_clk edge through them in the timer.
