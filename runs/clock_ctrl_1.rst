Clock controllers in simulation
===============================

Run 7's routed layout (the flow at commit 580d345), read from its final
netlist and SPEF. The controller bench ran the clk_core and clk_link
controllers and the ring clock mux on the RTL, on the routed netlist without
delays, and on the routed netlist with the layout's delays at SS and FF:

- ``make check-clock-ctrl-rtl``: eight seeds, random start of the units' flops
- ``make check-clock-ctrl-netlist``: eight seeds, random start, no delays
- ``make check-clock-ctrl-timed``: two seeds at each of SS and FF

Each seed runs 39 captures, 12 entries into test mode and 12 exits (three
kinds each), with every ``scan_en`` and ``test_mode`` change placed on a
36-step sweep of the port period and of the scan period.

Netlist cuts and delays
-----------------------

Each unit is cut from the flat netlist as the fan-in of its clock OR, back to
the ports, plus the buffers from the OR to the ungated register with the most
buffers in front of it:

============ ======= ========== ================================= =========
Unit         Cone    Own        Register behind the tree          Buffers
             cells   registers
============ ======= ========== ================================= =========
clk_core     58      7          ``gen_lane[0].u_lane.drop_new``   7
clk_link     58      7          ``u_ingress.u_sync_read_ptr``     5
                                ``.stage1[0]``
clk_ring     37      3          ``u_ring_node.ring_out_data[0]``  3
============ ======= ========== ================================= =========

The timer (OpenSTA) wrote an SDF of the whole design at each corner from the
netlist and the SPEF, with the ports driven as the constraints drive them and
no clock defined, so the clock nets carry the slews of their own buffers. Each
took 81 s and 0.9 GB. The cuts took their share, every cell and wire
annotated (core 64 cells and 98 wires, link 62 and 96, ring 39 and 47). The
simulator reported each cut's cells all matched and every IOPATH and
INTERCONNECT applied. The whole timed check took 213 s with both SDFs
written.

Results
-------

Every run passed: 24 on the RTL, 24 on the netlist plus the three cuts, and 12
with delays plus the cuts and six annotations. Every capture gave exactly two
port pulses at the unit's output and at the register, no port pulse came in
shift, and no phase was shorter than the 100 ps minimum pulse width.

============ ======== ========= ================= ============== ==============
Unit         View     Latency   Capture pulses    Shortest high  Shortest low
                      to sink   apart             at sink        at sink
============ ======== ========= ================= ============== ==============
clk_core     RTL      0         0.708 - 0.710 ns  354 ps         354 ps
clk_core     SS       347 ps    0.708 - 0.710 ns  381 ps         327 ps
clk_core     FF       222 ps    0.708 - 0.710 ns  367 ps         341 ps
clk_link     RTL      0         1.000 ns          500 ps         500 ps
clk_link     SS       284 ps    1.000 ns          519 ps         481 ps
clk_link     FF       182 ps    1.000 ns          509 ps         491 ps
clk_ring     RTL      0         -                 2.000 ns       2.000 ns
clk_ring     SS       203 ps    -                 2.014 ns       1.986 ns
clk_ring     FF       127 ps    -                 2.005 ns       1.995 ns
============ ======== ========= ================= ============== ==============

The netlist without delays gave the RTL's figures for every unit. The spacing
of 708 to 710 ps is the bench's port clock, whose edges stand on the 1 ps grid.
At the unit outputs the shortest phase with delays was 350 ps (clk_core at SS),
so the narrowing at the register comes from the tree, whose buffers rise and
fall at different speeds (27 ps over seven buffers at SS). No mode change gave
a phase shorter than the steady clock did.

Waveforms
---------

The first event of each kind prints the change and the next output edges. A
capture on clk_core at SS, with both pulses on the 12th and 13th port rise
after ``scan_en`` falls::

  TRACE capture: scan_en falls at 135.385 ns
  TRACE capture:      143.802 ns  +   8.417  clk_out  1  port rise 12 after the change
  TRACE capture:      144.056 ns  +   8.671  sink_clk 1  port rise 12 after the change
  TRACE capture:      144.160 ns  +   8.775  clk_out  0
  TRACE capture:      144.437 ns  +   9.052  sink_clk 0
  TRACE capture:      144.511 ns  +   9.126  clk_out  1  port rise 13 after the change
  TRACE capture:      144.765 ns  +   9.380  sink_clk 1  port rise 13 after the change

Entering test mode on clk_core (RTL): one more port pulse passes, then the
first scan pulse::

  TRACE enter: test_mode and scan_en rise at 66.441 ns
  TRACE enter:       67.138 ns  +   0.697  clk_out  1  port rise 1 after the change
  TRACE enter:       67.492 ns  +   1.051  clk_out  0
  TRACE enter:       91.613 ns  +  25.172  clk_out  1  scan clock

The ring clock leaving test mode from shift with ``scan_en`` held high (RTL),
on the second ring rise::

  TRACE test_mode_fall_shift: test_mode falls, scan_en stays high at 3486.539 ns
  TRACE test_mode_fall_shift:     3494.137 ns  +   7.598  clk_out  1  port rise 2 after the change
  TRACE test_mode_fall_shift:     3496.137 ns  +   9.598  clk_out  0
  TRACE test_mode_fall_shift:     3498.137 ns  +  11.598  clk_out  1  port rise 3 after the change

Broken inputs
-------------

Each case runs in tests/run_check_cases.sh and fails on its item:

================================ ================================================
Case                             First failure
================================ ================================================
``open_gate.sv`` (RTL)           capture 1 gave 47 port pulses at clk_out
``ring_without_test_mode.sv``    first port pulse on ring rise 4 after
(RTL)                            ``test_mode`` and ``scan_en`` fall, rise 2
                                 expected; with ``scan_en`` held high no ring
                                 pulse at all until ``scan_en`` falls
``tied_enable.v`` (netlist)      clk_out low phase of 15 ps, under the 100 ps
                                 minimum pulse width
``ring_mux.v`` with              sink_clk high phase of 70 ps
``ring_narrow.sdf``
``ring_mux.v`` with no SDF       ``SS_ring_delays``: no SDF
================================ ================================================

The ring mux without the test_mode term is the RTL's mux with
``ring_open_hold <= ring_open_sync``. Its trace when both inputs fall::

  TRACE leave: test_mode and scan_en fall at 894.206 ns
  TRACE leave:      910.137 ns  +  15.931  clk_out  1  port rise 4 after the change

Problems met
------------

The first timed runs left clk_out unknown after the first entry into test mode.
An annotated netlist starts with its clock nets unknown until the first edge
has passed the tree, and a counter flop whose data input settled before that
turned unknown. The count then stays unknown until ``scan_en`` clears it. The
timed runs now begin with a ``scan_en`` pulse in functional mode
(``+clear_start``). The random start drawn for every cell by the seed still holds
for every other flop.

With delays the controller flops see the port clock 0.20 to 0.34 ns after the
pin at SS, later than ``test_mode`` and ``scan_en`` reach their inputs. A change
in that window after a port rise is taken at that rise, so the first pulse after
``test_mode`` fell came one rise early in some exits (the first exits of
clk_core and of the ring mux at SS). The timed runs accept one
rise either way for a change within 0.3 ns of a port rise. The RTL and the
netlist without delays take exactly the second rise.

A scan pulse whose rise came just after ``scan_en`` fell still passed the scan
gate at SS, because ``scan_en`` had not yet reached the gate's latch. Such a
pulse may pass or not, and the bench no longer counts it against the capture.

Not covered
-----------

- The simulator took the SDF, so the timer's minimum pulse width check was not
  added. The bench measures every phase at the unit's output and at one
  register instead.
- Timing checks were off in the timed runs, because the synchronizers' first
  flops would turn unknown at each asynchronous change. Setup and hold stay
  with sign-off.
- One register behind each unit was observed, the ungated one with the most
  buffers in front. Registers behind clock gates and the other branches were
  not simulated.
- The register's clock is read on its net, before the last wire, which adds
  2.7 to 3.1 ps at SS on clk_core.
- In the timed runs the pulse counters start cleared, so a capture from a
  random count was simulated only without delays.
- How long ``scan_en`` must stay low in capture (integration notes, Test mode)
  was not measured. The bench holds it low for 40 port cycles.
