Sign-off on run 12
==================

Run 12 is the layout of release 1.4, metal revision 1: run 11's routed
database with 27 spare cells wired into the ``replay_high`` logic and the
48 nets whose pins change routed again on M2 to M4 (runs/eco_1.rst). It ran
once, in a clean clone of commit 3e94980, with ``make signoff THREADS=8``
and an empty build folder: synthesis and the layout flow of release 1.3,
the ECO, the synthesis of the patched copy, the sign-off command on
``signoff/buteo_rte_rev1.toml``, then the project's own checks on the ECO's
layout with the views written again. Every figure below comes from that
run. The flow rebuilt run 11 exactly: ``5_route.odb``, ``6_final.def`` and
``6_final.v`` of release 1.3 are byte for byte those of the run 11 build.

The command took 79 minutes at ``-j 8``. Its verdict was **SIGNOFF PASS**:
28 checks passed. Lock was not applicable, because the clone has no locked
limits beside it. Antenna, rebuilt, levels and faults had nothing to judge,
and record wrote the configuration's first figures to ``runs/signoff.csv``.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
frozen       pass     13 of 13 items against release 1.3's final DEF: ports,
                      pins, pin order, outline, placement, base layers, clock
                      tree, and V4, M5, V5, M6, V6, M7 unchanged
goals        pass     cells added, removed, moved and resized 0; 48 nets
                      routed again (bound 48); die 99,476 um2
slack        pass     54 of 54 items: setup +20.9 ps at SS in func and capture,
                      hold +1.3 ps at FF in func, capture and shift
clocks       pass     27 of 27 items, port skew 24.9 ps on clk_core (limit
                      35.45 ps), mean clk_core arrival 346.4 ps at the port
                      registers at SS
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,516 excepted endpoints
crossings    pass     13 of 13 items
bench        pass     the patched bench, 11 runs, latency 8 cycles, rate 100%,
                      19.6 s of simulation
mutants      pass     86.7% caught, control 80%, on the patched RTL
coverage     pass     lines 99.9%, branches 99.0%
gatesim      pass     22 of 22 items, the patched bench on the patched copy's
                      synthesized netlist and on the ECO netlist, each run
                      from four start states
equiv        pass     6 of 6 items, ECO netlist against the patched copy's
                      synthesized netlist
rtl          pass     6 of 6 items, ECO netlist against the patched RTL
size         pass     53,519 synthesized cells
drc          pass     3 of 3 items
lvs          pass     7 of 7 items
ir           pass     1.31% (9.17 mV) on VDD, 1.56% (10.9 mV) on VSS
power        pass     115.1 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
============ ======== =============================================================

Worst paths from the reports::

  setup func/SS    +20.9 ps  out_ready -> u_egress.credit_count[2]
  hold  func/FF     +1.3 ps  u_egress.l7_data[184] -> u_egress.g_out[5].data_q[24]

Against run 11 (signoff-9), hold, port skew, IR drop, cell area and the
clock arrivals at the ports are the same to 0.01 ps, 0.01 mV and 0.1 um2.
Power is 115.05 against 115.05 mW. Setup on ``out_ready`` fell from +22.1
to +20.9 ps. The port budgets of clk_core take the register whose arrival
is nearest the mean: on run 11 that was
``gen_lane[1].u_lane.l4_hop_ok[97]``, on run 12
``gen_lane[0].u_lane.g_event_copy[2].prefix_q[37]``. The mean is the same
to 0.01 ps, and a change of a fraction of a picosecond in the arrivals
picked the other register. Which of the ECO's wires moved those arrivals
was not traced.

The locked bench, which expects ID 0xB700 + LANES, fails on the ECO
netlist as it must. Its ``workload`` run on run 12's netlist (the same file
byte for byte, rebuilt in a development build), in the four-state
simulator and outside this run, stops at the first
ID read::

  MISMATCH at 174.515 ns, core cycle 246: ID register b714, 0xB702 to 0xB704 expected
  BENCH FAIL

On release 1.3's RTL it passes in CI (step ``base_bench``).

Own checks
----------

``make signoff`` ran the project's own checks after the command on run 12,
with the ECO's layout, netlist and sign-off run, the patched sources, and
the views written again in the same run:

====================== =====================================================
Check                  Result
====================== =====================================================
scan flush             43 of 43, every chain through the ECO netlist, chain
                       lengths as on run 11 (2,110 and 2,111 flops)
four-state             14 of 14, the patched RTL and the ECO netlist
clock controllers      24, 27 and 21 items, RTL, netlist and with delays
bench in four states   11 of 11, the patched bench on the patched RTL
floorplan              45 of 45, release 1.3's placement
clock tree             58 passed, 8 open: the insertion aim of 350 ps and
                       the skew aim of 50 ps, as on run 11
utilization            63.35%, outline 2:1
SLVT share             14.47%
hold buffers           9,649, release 1.3's (limit 10,000)
reset pins             4 of 4
views                  11 passed, 4 open: the models' setup and hold arcs
                       at the ring inputs, pessimistic by up to 12.4 ps at
                       SS and 5.2 ps at FF, written from run 12 in this run
ECO equivalence        three jobs proven against the patched RTL (``make
                       rev1-equiv``)
flag proof             6 properties proven (``make rev1-formal``)
ECO timing             276 of 276: the 23 ends of the new paths in func,
                       shift and capture at SS and FF on the sign-off run's
                       parasitics, each within 0.85 ps of the sign-off
                       run's slack
====================== =====================================================

Every own check ran and none failed; ``make signoff`` exited 0. The open
list's rows were described anew with run 12's figures after the run,
without a change of their names.

The ECO's timing session and the sign-off run agree on the new paths to
0.85 ps, the most at the ID bit's setup::

  PASS  func/SS u_csr.result[4]$_DFF_P_/D setup: 37.61 ps, sign-off 38.46 ps (-0.85)
        func/SS worst new-path slack 37.61 ps
        func/FF worst new-path slack 22.88 ps

Not run on run 12: ``make hold-need``, the macro gate enable slack and
``signoff run --release``. The hold buffers are release 1.3's, counted on
its routed database, which the ECO keeps.

Clock insertion and skew at SS from the clock-tree check are run 11's to
0.01 ps, since no clock wire moved. Each domain's earliest and latest sink:

======== ===== ========================================================== ========================================== ========
Clock    Mode  Earliest sink                                              Latest sink                                Skew
======== ===== ========================================================== ========================================== ========
clk_core func  325.44 ps, gen_lane[1].u_lane.g_event_copy[2].prefix_q[19] 376.40 ps, u_egress.g_out[7].data_q[21]    50.96 ps
clk_link func  241.94 ps, scan_lockup_1                                   292.93 ps, u_clock_ctrl_link.count[0]      50.99 ps
clk_ring func  170.11 ps, scan_lockup_0                                   204.78 ps, u_clock_mux_ring.ring_open_hold 34.67 ps
scan_clk shift 326.93 ps, as clk_core's earliest                          377.89 ps, as clk_core's latest            50.96 ps
======== ===== ========================================================== ========================================== ========

clk_core and clk_link both round to 51.0 ps, but from different pairs of
sinks. clk_link's spread is set by one lockup latch, ``scan_lockup_1``,
12.1 ps ahead of the next clk_link sink, against the link controller's
counter at the end of the builder's chain of buffers. scan_clk in shift
times the same tree as clk_core through the core controller's OR, so its
pair is clk_core's, about 1.5 ps later at both ends.
