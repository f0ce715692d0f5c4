Sign-off on run 15
==================

Run 15 is the layout of release 2.1 with the link tree delayed in shift by
the routed ECO (runs/closure_7.rst). It ran in a clean clone of commit
814bdf5 with ``make signoff THREADS=8`` and an empty build folder:
synthesis, the whole layout flow, the sign-off command on
``signoff/buteo_rte.toml`` with ``--record``, then the project's own checks.
The flow's routed report is trial 15a's to the last digit, apart from the
report's own time.

The command took 91 minutes at ``-j 8``. Its verdict was **SIGNOFF PASS**:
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
                      registers at SS, clock slew 33.1 ps at TT (limit 60)
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,312 excepted endpoints
sdc          pass     32 of 32 items
crossings    pass     13 of 13 items
bench        pass     11 runs, latency 8 cycles, rate 100%, 23.8 s of simulation
mutants      pass     90.0% caught (27 of 30), control 80% (16 of 20)
coverage     pass     lines 99.89%, branches 99.07%
gatesim      pass     22 of 22 items: the 11 bench runs, release 2.1's new
                      tests among them (replay, reset_link, reset_core), on
                      the synthesized and the routed netlist, from four start
                      states each
equiv        pass     6 of 6 items
rtl          pass     6 of 6 items, routed netlist against the RTL
size         pass     61,132 synthesized cells
drc          pass     3 of 3 items
lvs          pass     7 of 7 items
ir           pass     1.52% (10.6 mV) on VDD, 1.59% (11.2 mV) on VSS
power        pass     114.25 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
goals        pass     lookup rate 100%, latency 8 cycles, die 101,412 um2
============ ======== =============================================================

Worst paths from the report::

  setup        func/SS    +6.4 ps    out_ready -> u_egress.g_out[13].data_q[8]
  output_setup func/SS    +59.1 ps   u_egress.g_out[13].data_q[20] -> out_data[436]
  hold         func/FF    +8.8 ps    u_ingress.pin_data[365] -> u_beat_fifo.gen_bank[5]...u_macro/wdata_in[45]
  output_hold  func/FF    +47.1 ps   u_egress.g_out[1].data_q[21] -> out_data[53]
  setup        shift/SS   +135.1 ps  rst_core_n -> gen_lane[2].u_lane.l2_macro_enable[2]
  hold         shift/FF   +8.8 ps    the func/FF path above

Func and capture read as on run 14: the link scan buffers lie on scan_clk's
way only. The setup path is again ``out_ready`` into the output register's
data flops.

Against run 14 (signoff-12)
---------------------------

================================ ============= =============
Figure                           signoff-12    signoff-13
================================ ============= =============
setup at SS                      +6.4 ps       +6.4 ps
hold at FF                       +8.8 ps       +8.8 ps
port skew, clk_core              18.9 ps       18.9 ps
mean clk_core at port registers  317.7 ps      317.7 ps
mean scan_clk, shift, SS         318.9 ps      319.8 ps
clock slew at TT                 32.6 ps       33.1 ps
power on the workload at TT      114.21 mW     114.25 mW
clock power                      9.16 mW       9.16 mW
IR drop, VDD and VSS             1.52%, 1.59%  1.52%, 1.59%
placed cells                     79,218        79,699
cell area                        12,793 um2    12,833 um2
wire length                      1.366 m       1.370 m
mutants caught                   90.0%         90.0%
================================ ============= =============

Own checks
----------

``make signoff`` ran the own checks after the command, one after the other
with ``make -k``, in 46 minutes. All of them passed, with the two open rows
of the views.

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
clock tree           66 of 66, every limit and aim met at SS (below)
utilization          63.00% (63% +-1 point), 450.36 x 225.18 um
SLVT share           18.03%, 14,370 of 79,699 standard cells
hold buffers         6,773 (limit 10,000)
reset pins           4 of 4
views                13 passed, 2 open: setup arcs 10.1 ps at SS and 3.1 ps at FF
                     below flat timing at the ring inputs (signoff/pending)
formal               7 of 7
equivalence          the RTL against the routed netlist with its cloned clock gates
                     folded, and that netlist against its copy: no difference
==================== ================================================================

Clock trees at SS from the pin, own check:

============== ============= ========== =====================================
Clock, mode    Insertion     Skew       Earliest sink
============== ============= ========== =====================================
clk_core, func 343.4 ps      46.6 ps    lane 2 health macro write clock,
                                        296.8 ps
scan_clk,      344.2 ps      46.6 ps    the same, 297.6 ps
shift
clk_link, func 270.0 ps      32.7 ps    FIFO bank 3 write clock, 237.3 ps
clk_ring, func 198.2 ps      20.6 ps    ring node answer register, 177.5 ps
============== ============= ========== =====================================

At FF the scan_clk skew in shift is 41.3 ps (57.1 ps on run 14). In shift
the link sinks now lie inside the core tree's spread, and the latest sink
is the same core register as in func.

Analyses after the run
----------------------

The first two read run 15's sign-off folder in the release clone; the last
runs the whole command again with the release bars.

- ``make capture-exceptions``: 24 of 24. Every excepted crossing in func,
  shift and capture ends at a synchronizer or at a field that a synchronized
  toggle qualifies, no false or multicycle path within one clock lacks its
  proof or assertion, and the table holds the 36 exception sites and 6,312
  excepted endpoints that the report gives (func 140, shift 3,022, capture
  3,150).
- ``make hold-need THREADS=4`` on the sign-off run's FF parasitics, margin
  0 ps, worst hold slack 8.82 ps in each mode:

  ==================================== ======== ======== ======== ====== =======
  Class                                func     capture  shift    none   total
  ==================================== ======== ======== ======== ====== =======
  scan Q to SI                         386      386      386      614    1,000
  short functional paths, flop to flop 746      746      848      955    1,803
  functional paths ending in logic     117      117      117      172    289
  SRAM data, mask and address pins     603      603      603      59     662
  link and ring inputs                 2,954    2,954    2,957    62     3,019
  total                                4,806    4,806    4,911    1,862  6,773
  ==================================== ======== ======== ======== ====== =======

  A chain counts in each mode that needs it. The 1,862 chains that no mode
  needs by this estimate are left in place: taking them out would need a
  new routing round and another sign-off run.

- ``make check-bench-lanes BENCH_LANES=3``, the bench at three lanes on
  the RTL: 11 of 12. Every run reports LANES 3, and ten of the eleven runs
  pass. The workload run fails its lookup-rate check: 400 heads in the 200
  backlogged cycles after an ``out_ready`` stall, 2 a cycle against the 3
  that the check asks for (66%). At three lanes a beat of four slots takes
  two cycles (Buteo-RTE plan, Lookup pipeline), so the plan's statement that
  lookups per cycle equal the lane count does not hold there. The release
  is built at four lanes, where the check passes with 100%; the miss at three
  lanes is listed as open in the README and was left as it is.

- ``signoff run signoff/buteo_rte.toml --release -j 8 --out
  build/signoff/release`` in the release clone, updated to commit a06e14b,
  whose changes since 814bdf5 are records and documents only: **SIGNOFF
  PASS**, 28 checks in 72 minutes, the 27 above and record (17 of 17 against
  ``runs/signoff.csv``), with lock, frozen, antenna, rebuilt, levels and
  faults not applicable as before. Its figures equal the recorded ones.

Not run
-------

- Gate-level simulation at two lanes, for which no netlist is built, and of
  the crossing unit benches, which run on the RTL.
- ``make check-eco-timing``, which belongs to the metal ECO of release 1.4
  and does not apply to a new layout.
