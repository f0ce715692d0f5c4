Sign-off on run 13
==================

Run 13 is the layout of release 2.0, the all-layer revision with metal
revision 1 in the sources and the output gates free (runs/closure_5.rst). It
ran once, in a clean clone of commit cc1e49a, with ``make signoff THREADS=8``
and an empty build folder: synthesis, the whole layout flow, the sign-off
command on ``signoff/buteo_rte.toml`` with ``--record``, then the project's
own checks on the same layout with the views written again. Every figure
below comes from that run. The flow's routed report of run 13 is trial
13j's to the last digit (same commit of the flow, same thread count).

The command took 93 minutes at ``-j 8``. Its verdict was **SIGNOFF PASS**:
27 checks passed. Lock was not applicable, because the clone has no locked
limits beside it, and ``signoff lock`` in the project gives LOCK PASS.
Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record
wrote the run's 15 figures to ``runs/signoff.csv``.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +27.9 ps at SS in func and capture,
                      hold +7.2 ps at FF in every mode
clocks       pass     27 of 27 items, port skew 19.1 ps on clk_core (limit
                      35.45 ps), mean clk_core arrival 315.0 ps at the port
                      registers at SS, clock slew 34.4 ps at TT (limit 60)
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,052 excepted endpoints
sdc          pass     32 of 32 items
crossings    pass     13 of 13 items
bench        pass     the locked bench, 11 runs, latency 8 cycles, rate 100%,
                      28.4 s of simulation
mutants      pass     86.7% caught, control 80%
coverage     pass     lines 99.9%, branches 99.0%
gatesim      pass     22 of 22 items, the bench on the synthesized and the
                      routed netlists from four start states
equiv        pass     6 of 6 items
rtl          pass     6 of 6 items, routed netlist against the RTL
size         pass     54,551 synthesized cells
drc          pass     3 of 3 items
lvs          pass     7 of 7 items
ir           pass     1.79% (12.6 mV) on VDD, 2.12% (14.8 mV) on VSS
power        pass     115.51 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
goals        pass     lookup rate 100%, latency 8 cycles, die 99,476 um2
============ ======== =============================================================

Worst paths from the reports::

  setup        func/SS  +27.9 ps  u_beat_fifo.gen_bank[5]...u_macro/rdata_out[10] -> u_beat_fifo.fifo_draining[2]
  output_setup func/SS  +90.6 ps  u_replay.pin_data[111] -> scan_out[7]
  hold         func/FF   +7.2 ps  gen_lane[1].u_lane.l4_stack[188] -> gen_lane[1].u_lane.l5_slot[60]
  output_hold  func/FF  +42.7 ps  u_egress.g_out[8].data_q[2] -> out_data[258]
  setup        func/FF +144.3 ps  out_ready -> u_egress.g_out[7].data_q[6]

The worst setup path of release 1.4, ``out_ready`` into the credit count,
is no longer the worst: ``out_ready`` now reaches the multiplexer selects
of the output register through a buffer tree of about 150 cells, and the
port budgets count from a mean clk_core arrival 31.4 ps earlier than run
12's. The hold margin of the routed ECO rose from 8 to 10 ps, and the
worst hold end at FF moved from the egress output register (+1.3 ps on run
12) to a lane's L5 slot at +7.2 ps. The flow's routed report reads the
worst hold at +10.3 ps, 3.1 ps above sign-off's, against 9.8 ps on
release 1.3's egress end (runs/parasitics_1.rst). The ends were not compared
one by one.

The same eight mutants survive as on run 12, with the same lines, and
``make formal`` holds the proofs behind them (runs/invariants_1.rst,
runs/signoff_8.rst).

Against run 12 (signoff-10)
---------------------------

================================ ============= =============
Figure                           signoff-10    signoff-11
================================ ============= =============
setup at SS                      +20.9 ps      +27.9 ps
hold at FF                       +1.3 ps       +7.2 ps
port skew, clk_core              24.9 ps       19.1 ps
mean clk_core at port registers  346.4 ps      315.0 ps
power on the workload at TT      115.05 mW     115.51 mW
clock power                      9.22 mW       9.60 mW
IR drop, VDD and VSS             1.31%, 1.56%  1.79%, 2.12%
synthesized cells                53,519        54,551
placed cells                     75,321        75,401
cell area                        11,966 um2    11,998 um2
wire length                      1.308 m       1.315 m
excepted endpoints               6,516         6,052
================================ ============= =============

The power on the workload misses the target of 115.5 mW by 0.013 mW. The
clock figure rose by 0.374 mW, of which the leaf nets that now clock the
output gates' copies in every cycle take about 0.22 mW (runs/power_3.rst).
The worst VSS drop lies at a leaf buffer of clk_core at 73.7, 117.7 um in
lane 0's tile, and the worst VDD drop at another leaf buffer at 314.1,
163.4 um. Why the drop rose from 1.56 to 2.12% was not traced.

Own checks
----------

``make signoff`` ran the project's own checks on run 13 after the command,
with the views written again, and exited 0. The whole run took 2 hours 34
minutes.

==================== ================================================================
Check                Result
==================== ================================================================
scan flush           43 of 43, eight chains of 2,110 or 2,111 flops
four-state runs      14 of 14 after reset; the bench's 11 runs in four states, 11 of 11
clock controllers    24 of 24 in RTL, 27 of 27 on the netlist, 21 of 21 with the
                     routed delays
floorplan            45 of 45
clock tree           66 of 66, every aim and limit at SS and FF (table below)
utilization          63.38% (63% +-1 point)
SLVT share           15.75%, 11,878 of 75,401 standard cells
hold buffers         9,618 (limit 10,000)
reset pins           4 of 4
views                11 passed, 4 open: model against flat timing at the ring data
                     inputs, 10.0 ps (setup) and 5.6 ps (hold) at SS, 6.4 and 3.1 ps
                     at FF, all pessimistic; at most 0.8 ps on the optimistic side
formal               7 of 7 proofs, ``egress_output`` (9 properties) among them
equivalence          the final netlist against the RTL in three jobs, 554 gate
                     copies folded, all proven
==================== ================================================================

Each clock domain at SS, from the pin:

======== ======= ============================================ ========================================= ========
Clock    Mode    Earliest sink                                Latest sink                               Skew
======== ======= ============================================ ========================================= ========
clk_core func,   301.2 ps, gen_lane[0].u_lane.g_event_copy[2] 348.3 ps, gen_lane[0].u_lane.l3_data[113] 47.1 ps
         capture .prefix_q[1]
clk_link func    253.1 ps, scan_lockup_1                      276.8 ps, u_ingress.pin_data[106]         23.7 ps
clk_ring func    159.4 ps, u_clock_mux_ring.ring_open_hold    169.3 ps, u_ring_node.ring_out_data[5]    9.8 ps
scan_clk shift   301.8 ps, as clk_core's earliest             348.9 ps, as clk_core's latest            47.1 ps
======== ======= ============================================ ========================================= ========

The controllers' own flops no longer set clk_link's spread, and
``scan_lockup_1`` is its earliest sink, 23.7 ps before the latest.

Not run on run 13: ``make hold-need``, the macro gate enable slack,
``make check-eco-timing`` (no metal ECO is part of release 2.0) and
``signoff run --release``, which needs an empty open list while the four
view rows stay open.
