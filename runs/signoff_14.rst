Sign-off on run 17
==================

Release 2.2 mends the register ring handshake through resets
(runs/handshake_1.rst) and the lookup rate at three lanes
(runs/stream_1.rst). Two layouts were built from it. Each ran in a clean
clone with ``make signoff THREADS=8`` and an empty build folder: synthesis,
the whole layout flow, the sign-off command on ``signoff/buteo_rte.toml``
with ``--record``, then the project's own checks.

- Run 16, from commit 1028a6c (signoff-14). The sign-off command ended in
  SIGNOFF PASS, but the flow's own check, which ``make signoff`` does not
  run, fails it: global routing ended with 2 tracks of overflow on two
  horizontal edges beside the CSR, left by the stage's timing repair, with
  free tracks there. CI runs that check in its flow step, which failed on
  the same commit.
- Run 17, from commit 242f328 (signoff-15), the release layout. M4's
  global-route adjustment is 8% instead of 10% (``flow/global_route.tcl``),
  chosen from trials 17a and 17b on run 16's tree. Synthesis, placement and
  the tree equal run 16's to the last figure, and global routing ends with
  no overflow.

Sign-off command
----------------

On run 17 the command took 67 minutes at ``-j 8``. Its verdict was
**SIGNOFF PASS**: 27 checks passed. Lock was not applicable, because the
clone has no locked limits beside it. Frozen, antenna, rebuilt, levels and
faults had nothing to judge, and record wrote the run's figures to
``runs/signoff.csv``.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +23.1 ps at SS in func and capture,
                      hold +6.2 ps at FF in every mode
clocks       pass     27 of 27 items, port skew 18.8 ps on clk_core (limit
                      35.45 ps), mean clk_core arrival 324.1 ps at the port
                      registers at SS, clock slew 32.6 ps at TT (limit 60)
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,384 excepted endpoints
sdc          pass     32 of 32 items
crossings    pass     13 of 13 items
bench        pass     11 runs, latency 8 cycles, rate 100%, 27.2 s of simulation
mutants      pass     93.3% caught (28 of 30), control 80% (16 of 20)
coverage     pass     lines 99.89%, branches 99.07%
gatesim      pass     22 of 22 items: the 11 bench runs on the synthesized and the
                      routed netlist, from four start states each
equiv        pass     6 of 6 items
rtl          pass     6 of 6 items, routed netlist against the RTL
size         pass     60,943 synthesized cells
drc          pass     3 of 3 items
lvs          pass     7 of 7 items
ir           pass     1.48% (10.4 mV) on VDD, 1.75% (12.2 mV) on VSS
power        pass     114.49 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
goals        pass     lookup rate 100%, latency 8 cycles, die 101,412 um2
============ ======== =============================================================

Worst paths from the report::

  setup        func/SS    +23.1 ps   out_ready -> u_egress.g_out[0].data_q[16]
  output_setup func/SS    +82.8 ps   u_replay.tail[4] -> scan_out[7]
  hold         func/FF    +6.2 ps    u_reset_sync_link.u_sync.stage1 -> stage2
  output_hold  func/FF    +47.7 ps   u_egress.g_out[12].data_q[4] -> out_data[388]
  setup        shift/SS   +141.6 ps  rst_core_n -> u_beat_fifo.read_ptr_gray[3]
  hold         shift/FF   +6.2 ps    the func/FF path above

The setup path is again ``out_ready`` into the output register's data
flops. The hold path is the link reset synchronizer's two flops.

Runs 15, 16 and 17
------------------

================================ ============= ============= =============
Figure                           signoff-13    signoff-14    signoff-15
                                 (run 15)      (run 16)      (run 17)
================================ ============= ============= =============
setup at SS                      +6.4 ps       +18.7 ps      +23.1 ps
hold at FF                       +8.8 ps       +6.2 ps       +6.2 ps
port skew, clk_core              18.9 ps       19.1 ps       18.8 ps
mean clk_core at port registers  317.7 ps      323.9 ps      324.1 ps
clock slew at TT                 33.1 ps       32.2 ps       32.6 ps
power on the workload at TT      114.25 mW     114.51 mW     114.49 mW
clock power                      9.16 mW       9.37 mW       9.38 mW
IR drop, VDD and VSS             1.52%, 1.59%  1.48%, 1.74%  1.48%, 1.75%
synthesized cells                61,132        60,943        60,943
placed cells                     79,699        80,309        80,358
cell area                        12,833 um2    12,878 um2    12,859 um2
wire length                      1.370 m       1.369 m       1.369 m
mutants caught                   90.0%         93.3%         93.3%
global-route overflow (flow)     0             2             0
================================ ============= ============= =============

The mean clk_core arrival at the port registers is 6.4 ps later than on
release 2.1, which a chip tree balanced to release 2.1 must follow
(doc/integration.rst, Clocks).

Own checks
----------

``make signoff`` ran the own checks on run 17 after the command, one after
the other with ``make -k``, in about 35 minutes. Two checks failed, each on
a miss that is now listed in signoff/pending. With those rows, ``make
check-clock-tree`` and ``make check-views`` were run again in the same
clone on the same layout and report the items as open.

==================== ================================================================
Check                Result
==================== ================================================================
scan flush           43 of 43, eight chains of 2,307 or 2,308 flops
four-state runs      14 of 14 after reset; the bench's 11 runs in four states, 11 of 11
bench at two lanes   12 of 12, every run reports LANES 2
crossing units       5 of 5 (flush, read pointer at 354 + 84 ps, ring answer, reset
                     overlap with 4,850 overlaps and 2,150 withdrawn route writes)
clock controllers    24 of 24 in RTL, 27 of 27 on the netlist, 21 of 21 with the
                     routed delays
floorplan            45 of 45
clock tree           63 passed, 3 failed: the insertion aim at SS in func, capture
                     and shift (below); with the row clock_tree.aims, 63 passed
                     and 3 open
utilization          63.03% (63% +-1 point), 450.36 x 225.18 um
SLVT share           17.99%, 14,458 of 80,358 standard cells
hold buffers         7,789 (limit 10,000)
reset pins           4 of 4
views                12 passed, 1 failed, 2 open: hold arcs 5.2 ps below flat
                     timing at the ring inputs at SS; with the row
                     views.arcs_ss_hold, 12 passed and 3 open
formal               7 of 7
equivalence          the RTL against the routed netlist with its cloned clock gates
                     folded, and that netlist against its copy: no difference
==================== ================================================================

Clock trees at SS from the pin, own check:

============== ============= ========== =====================================
Clock, mode    Insertion     Skew       Earliest sink
============== ============= ========== =====================================
clk_core, func 352.7 ps      45.5 ps    a lane 3 L2 data register, 307.2 ps
scan_clk,      352.1 ps      45.5 ps    the same, 306.5 ps
shift
clk_link, func 261.3 ps      25.0 ps    FIFO bank 7 write clock, 236.4 ps
clk_ring, func 189.4 ps      11.6 ps    a ring lockup latch, 177.8 ps
============== ============= ========== =====================================

The latest clk_core sinks are lane 2's dispatch lane-op registers
(``u_dispatch.g_lane_op[2].data_q[84]`` at 352.7 ps, 353.6 ps on run 16).
They sit behind their clock gate and two buffer levels of that gate's own
tree. The routed ECO took no link scan buffer, since in shift at SS the
link sinks (330.6 to 355.2 ps on the ECO's extraction) already lay inside
the core tree's spread. At FF the scan_clk skew in shift is 38.3 ps.

The same own checks on run 16 gave the same verdicts, with the clk_core
insertion at 353.6 ps and the views' hold arcs 5.2 ps below flat timing.

Analyses after the run
----------------------

``make capture-exceptions`` on run 17's sign-off folder in the release
clone: 24 of 24. Every excepted crossing in func, shift and capture ends at
a synchronizer or at a field that a synchronized toggle qualifies, no false
or multicycle path within one clock lacks its proof or assertion, and the
table holds the 36 exception sites and 6,384 excepted endpoints that the
report gives (func 138, shift 3,060, capture 3,186).

``make hold-need THREADS=4`` on the sign-off run's FF parasitics, margin
0 ps, worst hold slack 6.16 ps in each mode:

==================================== ======== ======== ======== ====== =======
Class                                func     capture  shift    none   total
==================================== ======== ======== ======== ====== =======
scan Q to SI                         383      383      383      554    937
short functional paths, flop to flop 1,785    1,785    1,894    754    2,648
functional paths ending in logic     387      387      387      214    601
SRAM data, mask and address pins     663      663      663      90     753
link and ring inputs                 2,761    2,761    2,770    80     2,850
total                                5,979    5,979    6,097    1,692  7,789
==================================== ======== ======== ======== ====== =======

A chain counts in each mode that needs it. The 1,692 chains that no mode
needs by this estimate are left in place. Against run 15 (6,773 buffers,
1,862 needed by none) the flop-to-flop class grows most, from 1,803 to
2,648.

Not run
-------

- Gate-level simulation at two and three lanes, for which no netlist is
  built, and of the crossing unit benches, which run on the RTL.
- ``make check-eco-timing``, which belongs to the metal ECO of release 1.4
  and does not apply to a new layout.
- ``signoff run --release`` on run 17.
