Sign-off on run 14
==================

Run 14 is the layout of release 2.1, with the five RTL mends, the
half-cycle crossing bounds and the die eight rows taller
(runs/closure_6.rst). It ran in a clean clone of commit 16ea58f with
``make signoff THREADS=8`` and an empty build folder: synthesis, the whole
layout flow, the sign-off command on ``signoff/buteo_rte.toml`` with
``--record``, then the project's own checks. The flow's routed report is
trial 14d's to the last digit.

The command took 80 minutes at ``-j 8``. Its verdict was **SIGNOFF PASS**:
27 checks passed. Lock was not applicable, because the clone has no locked
limits beside it, and ``signoff lock`` in the project gives LOCK PASS.
Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record
wrote the run's 15 figures to ``runs/signoff.csv``.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +6.4 ps at SS in func and capture,
                      hold +8.8 ps at FF in every mode
clocks       pass     27 of 27 items, port skew 18.9 ps on clk_core (limit
                      35.45 ps), mean clk_core arrival 317.7 ps at the port
                      registers at SS, clock slew 32.6 ps at TT (limit 60)
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,312 excepted endpoints
sdc          pass     32 of 32 items
crossings    pass     13 of 13 items
bench        pass     11 runs, latency 8 cycles, rate 100%, 25.1 s of simulation
mutants      pass     90.0% caught, control 80%
coverage     pass     lines 99.89%, branches 99.07%
gatesim      pass     22 of 22 items
equiv        pass     6 of 6 items
rtl          pass     6 of 6 items, routed netlist against the RTL
size         pass     61,132 synthesized cells
drc          pass     3 of 3 items
lvs          pass     7 of 7 items
ir           pass     1.52% (10.6 mV) on VDD, 1.59% (11.2 mV) on VSS
power        pass     114.21 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
goals        pass     lookup rate 100%, latency 8 cycles, die 101,412 um2
============ ======== =============================================================

Worst paths from the report::

  setup        func/SS  +6.4 ps   out_ready -> u_egress.g_out[13].data_q[8]
  output_setup func/SS  +59.1 ps  u_egress.g_out[13].data_q[20] -> out_data[436]
  hold         func/FF  +8.8 ps   u_ingress.pin_data[365] -> u_beat_fifo.gen_bank[5]...u_macro/wdata_in[45]
  output_hold  func/FF  +47.8 ps  u_egress.g_out[1].data_q[21] -> out_data[53]

``out_ready`` into the output register's data flops is again the worst
setup path. The flow read +11.2 ps on it after the routed ECO, 4.8 ps above
sign-off. The 512 flops lie along the east half of the south edge and the
port budget leaves about 250 ps from the pin to their D pins.

Against run 13 (signoff-11)
---------------------------

================================ ============= =============
Figure                           signoff-11    signoff-12
================================ ============= =============
setup at SS                      +27.9 ps      +6.4 ps
hold at FF                       +7.2 ps       +8.8 ps
port skew, clk_core              19.1 ps       18.9 ps
mean clk_core at port registers  315.0 ps      317.7 ps
power on the workload at TT      115.51 mW     114.21 mW
clock power                      9.60 mW       9.16 mW
IR drop, VDD and VSS             1.79%, 2.12%  1.52%, 1.59%
synthesized cells                54,551        61,132
placed cells                     75,401        79,218
cell area                        11,998 um2    12,793 um2
die                              99,476 um2    101,412 um2
wire length                      1.315 m       1.366 m
excepted endpoints               6,052         6,312
mutants caught                   86.7%         90.0%
================================ ============= =============

Own checks
----------

The own checks ran on run 14's build with
``make -j3 -k`` while the sign-off command was still in its last checks
(mutants, clocks, drc), to save time, and took 16 minutes. ``make formal``
was left out of that run and ran on the project's head instead (below).
``make signoff`` then started the same own checks again after the command;
the session ended before that second pass was read.

==================== ================================================================
Check                Result
==================== ================================================================
scan flush           43 of 43, eight chains of 2,307 or 2,308 flops
four-state runs      14 of 14 after reset; the bench's 11 runs in four states, 11 of 11
bench at two lanes   12 of 12, every run reports LANES 2
crossing units       4 of 4 (flush, read pointer at 354 + 84 ps, ring answer)
clock controllers    24 of 24 in RTL, 27 of 27 on the netlist, 21 of 21 with the
                     routed delays
floorplan            45 of 45
clock tree           64 passed, **2 failed**: scan_clk skew in shift at SS is 69.8 ps
                     against the limit of 60 ps and the aim of 50 ps (below)
utilization          62.96% (63% +-1 point), 450.36 x 225.18 um
SLVT share           18.14%, 14,373 of 79,218 standard cells
hold buffers         6,294 (limit 10,000)
reset pins           4 of 4
views                11 passed, 2 open, **2 failed**: the hold arcs at the ring
                     inputs now stay within 3 ps of flat timing, so their open
                     rows had to go (removed after the run); setup arcs 10.1 ps
                     at SS and 3.0 ps at FF, open
equivalence          the RTL against the routed netlist with 761 cloned clock
                     gates folded, and that netlist against its copy: no difference
formal               7 of 7 on the head (commit 8b5be5d), egress_output on z3 in 28 s;
                     not run in the release's own checks (yices stalls there)
==================== ================================================================

Clock trees at SS from the pin, own check:

============== ============= ========== ===========
Clock, mode    Insertion     Skew       Earliest sink
============== ============= ========== ===========
clk_core, func 343.4 ps      46.9 ps    replay prefetch register, 296.4 ps
scan_clk,      344.2 ps      **69.8 ps** FIFO bank 3 write clock, 274.4 ps
shift
clk_link, func 269.6 ps      32.3 ps    FIFO bank 3 write clock, 237.3 ps
clk_ring, func 198.2 ps      20.6 ps    ring node answer register, 177.6 ps
============== ============= ========== ===========

The shift skew fails because the beat FIFO's write clocks, the earliest
sinks of the clk_link tree, join scan_clk in shift 37 ps after their func
arrival while the core tree's latest sinks stay at 344 ps. On trial 14c the
same check gave 48.2 ps in shift (earliest sink a lane register at 299.1
ps), so the change came with 14d's new netlist and tree. At FF the shift
skew is 57.1 ps, within the limit. Setup and hold in shift pass in the
sign-off run with 135.1 ps and 8.8 ps, so no path fails on it, but the
skew limit of the requirements is missed. A fix delays the clk_link branch
to the FIFO banks by about 15 ps in the routed ECO; it was not tried.

Not run
-------

- ``signoff run --release``, because the open list is not empty and the
  clock-tree check fails.
- The second pass of own checks that ``make signoff`` started, and
  ``make formal`` in the release clone.
- ``make hold-need``, ``make capture-exceptions`` and ``make
  check-eco-timing`` on run 14.
