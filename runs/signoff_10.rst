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
