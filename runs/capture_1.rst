At-speed capture closure and timing exceptions
==============================================

In capture each clock controller passes two pulses of its port clock at full
rate, so clk_core and clk_link must close at their functional periods and
uncertainties. This record reads the reports of signoff-5, the whole sign-off
run on run 7, with ``make capture-exceptions SIGNOFF_RUN=`` set to that run's
folder. Nothing was timed again for the figures. The tables were written by
``scripts/exceptions.py`` through that target and are copied here unedited.
They were first written at commit 0dc9f58 and written again after the
changes described under Changes since the first reading, on the same
reports. Only the reset rows changed (their written reason and the assertion
that covers them), and no figure changed.

Closure
-------

capture.sdc sources the same clock file as func.sdc, so it applies 21 ps of
setup uncertainty on clk_core, 30 ps on clk_link and 8 ps of hold uncertainty
on both. The script checks each value twice against the limits: as the timer
read it in the mode, and on every path that the setup report at SS and the
hold report at FF list for the clock. Every one matched.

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
     - +16.7
     - ``out_ready`` to ``u_egress.retire_count[3]$_DFFE_PP_``
     - 21
     - +6.3
     - ``u_csr.resp_data[0]$_DFF_P_`` to ``u_csr.cmd_data[13]$_DFF_P_``
     - 8
   * - capture
     - clk_link
     - +176.7
     - ``in_valid`` to ``u_ingress.in_ready$_DFF_P_``
     - 30
     - +8.7
     - ``u_ingress.pin_data[31]$_DFF_P_`` to ``u_ingress.pin_data[30]$_DFF_P_``
     - 8
   * - func
     - clk_core
     - +16.7
     - ``out_ready`` to ``u_egress.retire_count[3]$_DFFE_PP_``
     - 21
     - +6.3
     - ``u_csr.resp_data[0]$_DFF_P_`` to ``u_csr.cmd_data[13]$_DFF_P_``
     - 8
   * - func
     - clk_link
     - +176.7
     - ``in_valid`` to ``u_ingress.in_ready$_DFF_P_``
     - 30
     - +8.7
     - ``u_ingress.pin_data[31]$_DFF_P_`` to ``u_ingress.pin_data[30]$_DFF_P_``
     - 8

Lines from the capture reports (setup at SS, then hold at FF)::

  Startpoint: out_ready (input port clocked by clk_core)
  Endpoint: u_egress.retire_count[3]$_DFFE_PP_
  Path Group: clk_core
                               -0.0210    0.9891   clock uncertainty
                                          0.0167   slack (MET)

  Startpoint: in_valid (input port clocked by clk_link)
  Endpoint: u_ingress.in_ready$_DFF_P_
  Path Group: clk_link
                               -0.0300    1.2288   clock uncertainty
                                          0.1767   slack (MET)

  Startpoint: u_csr.resp_data[0]$_DFF_P_
  Endpoint: u_csr.cmd_data[13]$_DFF_P_
  Path Group: clk_core
                                0.0080    0.2553   clock uncertainty
                                          0.0063   slack (MET)

Capture gives the same worst paths as func because the trees are the same.
At SS the same 16,796 register clock pins take the same clocks (16,135 on
clk_core, 565 on clk_link, 96 on clk_ring) at the same latencies in both
modes. The two modes differ only in where the reset pins reach, which the
exceptions below cover.

Exceptions
----------

The constraint audit of the sign-off run gives, for each exception and mode,
the number of endpoints that it covers. The run's figure of 6,436 excepted
endpoints is the sum over func, shift and capture, and the table below adds
up to it. An endpoint counts once for every exception and mode that covers
it:

- each crossing and each reset pin has a ``set_max_delay`` and a
  ``set_false_path -hold`` over the same endpoints, so it counts twice in a
  mode,
- func and capture read the same crossings and reset files, so a crossing
  endpoint counts four times in all.

The distinct endpoints are therefore 70 in func (6 from the resets, 62 at
crossings, 2 at lockup latches), 1,606 in capture (1,542, 62 and 2) and 1,542
in shift.

The script ties every crossing endpoint that the audit lists to its
exception, and fails where that count differs from the audit's. Gray pointers
and handshake levels end at the first stage of a ``sync_2ff``, which the
script finds by walking the RTL's instances from the top. The request
and response fields end at registers that take their clock through a gate
enabled by the synchronized toggle (``u_csr.u_sync_ring`` for the ``cmd_``
fields, ``u_ring_node.u_sync_core`` for the ``answer_`` fields). A reset pin
counts as synchronized in the modes where the sign-off configuration lists it
as a reset crossing, which is func only.

In func each reset pin reaches its synchronizer's first stage and one
internal endpoint at the test-mode reset mux, where the case analysis stops
the path. In capture and shift each pin drives its domain directly:
``rst_core_n`` reaches 1,465 endpoints on clk_core (the read enables of the
eight FIFO macros among them), ``rst_link_n`` 19 on clk_link and ``rst_ring_n``
58 on clk_ring. These lists come from an OpenSTA session on the routed netlist
of run 7 with the SS libraries and no parasitics, whose counts matched the
audit's. That session is not part of the project.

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
   * - ``capture.sdc:34``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from cells ``scan_lockup_*``
     - -
     - -
     - 2
     - none
     - n/a
     - The path out of each lockup latch reaches only an SI pin, which scan_en deselects in this mode, and crosses between unrelated clocks. It is bounded by one core period without clock latency, as every crossing is, and has no hold relation. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
   * - ``capture.sdc:35``
     - ``set_false_path -hold``
     - from cells ``scan_lockup_*``
     - -
     - -
     - 2
     - none
     - n/a
     - The path out of each lockup latch reaches only an SI pin, which scan_en deselects in this mode, and crosses between unrelated clocks. It is bounded by one core period without clock latency, as every crossing is, and has no hold relation. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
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
   * - ``func.sdc:34``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from cells ``scan_lockup_*``
     - 2
     - -
     - -
     - none
     - n/a
     - The path out of each lockup latch reaches only an SI pin, which scan_en deselects in this mode, and crosses between unrelated clocks. It is bounded by one core period without clock latency, as every crossing is, and has no hold relation. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
   * - ``func.sdc:35``
     - ``set_false_path -hold``
     - from cells ``scan_lockup_*``
     - 2
     - -
     - -
     - none
     - n/a
     - The path out of each lockup latch reaches only an SI pin, which scan_en deselects in this mode, and crosses between unrelated clocks. It is bounded by one core period without clock latency, as every crossing is, and has no hold relation. The latches come with the chains, so the layout flow, which reads its own constraints before stitching, leaves these paths untimed.
   * - ``resets.tcl:10``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from ports ``rst_core_n``
     - 2
     - -
     - 1465
     - ``u_reset_sync_core.u_sync``; none, the pin acts directly
     - n/a
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode the tester changes a pin only while its clock is stopped, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets.tcl:11``
     - ``set_max_delay 1000 -ignore_clock_latency``
     - from ports ``rst_link_n``
     - 2
     - -
     - 19
     - ``u_reset_sync_link.u_sync``; none, the pin acts directly
     - n/a
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode the tester changes a pin only while its clock is stopped, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets.tcl:12``
     - ``set_max_delay 4000 -ignore_clock_latency``
     - from ports ``rst_ring_n``
     - 2
     - -
     - 58
     - ``u_reset_sync_ring.u_sync``; none, the pin acts directly
     - n/a
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode the tester changes a pin only while its clock is stopped, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets.tcl:13``
     - ``set_false_path -hold``
     - from ports ``rst_core_n rst_link_n rst_ring_n``
     - 6
     - -
     - 1542
     - ``u_reset_sync_core.u_sync, u_reset_sync_link.u_sync, u_reset_sync_ring.u_sync``; none, the pin acts directly
     - tb/buteo_rte_tb.sv
     - Each reset pin is asynchronous. It reaches its synchronizer's first stage in functional mode and every register of its domain in the test modes, so it is bounded to one period of its domain's clock. The zero input delay only gives the paths a launching clock. In test mode the tester changes a pin only while its clock is stopped, which tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:7``
     - ``set_max_delay 709 -ignore_clock_latency``
     - from ports ``rst_core_n``
     - -
     - 1465
     - -
     - none, the pin acts directly
     - n/a
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only with its clock stopped, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:8``
     - ``set_max_delay 1000 -ignore_clock_latency``
     - from ports ``rst_link_n``
     - -
     - 19
     - -
     - none, the pin acts directly
     - n/a
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only with its clock stopped, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:9``
     - ``set_max_delay 4000 -ignore_clock_latency``
     - from ports ``rst_ring_n``
     - -
     - 58
     - -
     - none, the pin acts directly
     - n/a
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only with its clock stopped, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - ``resets_shift.tcl:10``
     - ``set_false_path -hold``
     - from ports ``rst_core_n rst_link_n rst_ring_n``
     - -
     - 1542
     - -
     - none, the pin acts directly
     - tb/buteo_rte_tb.sv
     - In shift every domain runs on scan_clk, and each reset pin reaches its registers around the synchronizer with the bounds of the other modes. The zero input delay only gives the paths a launching clock. A pin changes only with its clock stopped, as tb/buteo_rte_tb.sv asserts (reset_pin_quiet).
   * - total
     - 
     - 
     - 140
     - 3084
     - 3212
     - 6436 in all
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

The 36 exceptions that the sign-off counts are the 28 rows of the first table
and the 8 case-analysis lines of the second. No ``set_multicycle_path``,
``set_clock_groups`` or ``set_disable_timing`` is read in any sign-off mode.
flow.sdc, which only the layout flow reads, has a ``set_disable_timing`` on
the scan-side clock gates and its own test-port and lockup exceptions, and
they are outside this count.

Changes since the first reading
-------------------------------

The first reading found two kinds of exception that break the project's
rules. Both have changed since.

- Lockup latch paths (func.sdc and capture.sdc, lines 34 and 35). The layout
  flow is being changed so that a chain enters each new domain at a
  synchronizer: the lockup latch's Q drives the SI pin of the first stage of
  a ``sync_2ff`` in the capturing domain. The script now accepts a path out
  of a lockup latch, or any crossing into an SI pin, only where the endpoint
  is the SI pin of a synchronizer's first stage. It reads the ``sync_2ff``
  instances and the name of their first stage from the RTL rather than from
  a list. A held field that a synchronized toggle qualifies does not count,
  because the toggle says nothing about the scan input.
- Reset hold paths in capture and shift (resets.tcl line 13,
  resets_shift.tcl line 10). The bench binds the checker ``reset_pin_quiet``
  into each reset synchronizer. With test_mode at 1 it fails when a reset pin
  changes within 4 ns before or after a rising edge of the synchronizer's
  clock, which is the clock of the domain's registers in every mode (scan_clk
  in shift, the capture pulses of the port clock in capture). 4 ns is the
  longest bound that the constraints put on a reset pin (``rst_ring_n``), so
  a change that keeps that far from every edge reaches every register between
  two edges, and the hold check that the false path removes cannot be broken.
  The comments of both reset files now name the assertion, in the same number
  of lines, so the audit's sites still point at the same commands. The script
  accepts the false path by its existing rule, since the comment names
  ``tb/buteo_rte_tb.sv``.

The bench's reset_all run begins in test mode and releases the three pins
once, after the first capture. The nearest clock edge of each domain was
this far from that release, the same in the simulator and in Verilator:

========== ================= ============================================
Pin        Nearest edge (ns) Edge
========== ================= ============================================
rst_core_n 8.148             first core pulse of the next capture
rst_link_n 11.717            first link pulse of the next capture
rst_ring_n 9.485             last ring edge of the first capture
========== ================= ============================================

With ``+reset_in_capture`` the bench releases the pins inside the first
capture instead. In the simulator the assertion fires for all three pins, on
both sides of an edge, and in Verilator the first failure (``rst_core_n``,
0.012 ns after a core pulse) stops the run. Lines from the simulator::

  buteo_rte_tb.dut.u_reset_sync_core.u_reset_pin_quiet.quiet_after_edge:
    reset pin changed 0.012 ns after a clock edge of its domain in test mode
  buteo_rte_tb.dut.u_reset_sync_ring.u_reset_pin_quiet.quiet_before_edge:
    reset pin changed 2.515 ns before a clock edge of its domain in test mode

``make check-reset-pins``, now one of the own checks, runs reset_all in the
simulator and judges each pin's checker. tests/run_check_cases.sh runs it on
the bench as it is (pass), with the plusargs in
tests/cases/reset_pins/in_capture.args (fail) and on a log without the
checker's lines (fail). New exception cases show a lockup into a first stage
passing and lockups into a plain flop, a second stage and a D pin failing.

The checker has since moved from the reset synchronizers to the top of the
bench (``u_reset_pin_quiet_core``, ``_link`` and ``_ring``), because the bench
may observe the design only at its ports. It now accepts a pin change only
from 20 ns after ``scan_en`` rises until it falls and 4 ns clear of every
scan_clk rise, and in the reset_all run of ``make check-reset-pins`` each pin
was released 20.000 ns after the rise, in the same step as the next fall.

On signoff-5 the table now fails only the lockup items:

==================== =================== ===================
Item                 Commit 0dc9f58      Now
==================== =================== ===================
crossings/func       fail                fail
crossings/capture    fail                fail
within_clock/shift   fail                pass
within_clock/capture fail                pass
all items            20 pass, 4 fail     22 pass, 2 fail
==================== =================== ===================

Lines from ``make capture-exceptions`` on signoff-5::

  FAIL  crossings/capture: capture.sdc:34: scan path scan_lockup_1/Q to
        u_beat_fifo.fifo_data[24]$_DFF_P_/SI does not enter clk_core at the
        scan input of a synchronizer's first stage; ...
  PASS  within_clock/capture: no false or multicycle path within one clock
        lacks a cited proof or assertion

Open findings
-------------

- The lockup latches of run 7 still reach plain flops, ``scan_lockup_1``
  (clk_link) the SI pin of ``u_beat_fifo.fifo_data[24]`` (clk_core) and
  ``scan_lockup_0`` (clk_ring) the SI pin of ``u_ingress.pin_data[18]``
  (clk_link), so signoff-5 fails crossings/func and crossings/capture as it
  should. A sign-off run on a layout with the new stitching is needed, and
  its chain report gives the first stages that the latches then reach. As a
  trial of the rule only, a copy of signoff-5's reports with the two
  endpoints renamed to ``u_beat_fifo.u_sync_flush_req.stage1`` and
  ``u_ingress.u_sync_flush.stage1[0]`` passed all 24 items. No layout was
  made for it.
- The rule that the assertion checks is not yet among the rules for the
  tester (Buteo-RTE integration, Test mode).

Not checked
-----------

- Only setup at SS and hold at FF were read. The sign-off met setup and hold
  at every corner in every mode.
- The reports list the five worst paths of each group, so the uncertainty on
  paths was checked on those five per clock, and on the clock itself as read.
- ``capture-exceptions`` is not among the own checks that ``make signoff``
  runs.
- The reset pin checker is bound only where the RTL's reset synchronizers
  stand. The sign-off's netlist runs have none, so it is absent there. The
  bench with signoff-5's final netlist was elaborated in Verilator without
  error, but not run.
- Only reset_all changes a reset pin in test mode, once per pin, and
  ``check-reset-pins`` runs it at seed 1, the seed that the sign-off uses.
- In the simulator 8 of the 11 bench runs fail, with the same errors before
  and after the checker was added: the lane assertion of rtl/lane.sv
  (line 640, a health word read and written in one cycle) fires 128 times
  over the runs, events, ring and reset_link also see unknown core-side
  control outputs after reset, and saturate sees heads stamped with unknown
  route bits. reset_all, replay and backtoback pass there,
  and Verilator passes all 11 (the sign-off's bench check, run with
  ``--only bench``). The cause was not looked into.
- The 4 ns window is shorter than a scan_clk period (10 ns). A pin change
  halfway between two shift edges therefore passes, which the bounds allow
  but a stricter reading of "clock stopped" would not.
