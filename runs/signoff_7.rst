Sign-off on run 9
=================

Run 9 is the closing layout. It ran in a clean clone of commit f7ebccc with
``make signoff THREADS=8``: the flow from synthesis to the GDS, the sign-off
command, and then the project's own checks. The flow repeated run 9c
(runs/closure_2.rst) at every stage: the same slack, cell count and cell
area in each stage table. Later commits change documents and the open list's
descriptions only.

The command took 73 minutes at ``-j 8``. Its verdict was **SIGNOFF PASS**:
27 checks passed. Lock was not applicable, because the clone has no locked
limits beside it; ``signoff lock`` in the working checkout reads LOCK PASS.
Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record
wrote its 15 figures to ``runs/signoff.csv``.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +22.6 ps at SS in func and capture,
                      hold +7.5 ps at FF in func, capture and shift
clocks       pass     port skew 26.5 ps, clock skew 51.1 ps (all clocks, the
                      command's measure), mean clk_core arrival 332.9 ps at SS
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,468 excepted endpoints
crossings    pass     13 of 13 items, 1,612 crossings
bench        pass     latency 8 cycles, rate 100%
mutants      pass     90% caught, control 80%
coverage     pass     lines 99.9%, branches 99.0%
gatesim      pass     22 of 22 items
equiv, rtl   pass     routed netlist against the RTL, scan_en at 0
size         pass     53,478 synthesized cells, 79,659 placed
goals        pass     die 446.04 x 223.02 um, 99,475.8 um2 (goal 102,300)
drc          pass     0 violations
lvs          pass     7 of 7 items
ir           pass     2.73% (19.1 mV) on VDD, 2.59% on VSS
power        pass     329.0 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
============ ======== =============================================================

Worst paths from the reports::

  setup func/SS    +22.6 ps  out_ready -> u_egress.credit_count[2]
  hold  func/FF     +7.5 ps  u_ingress.pin_data[29] -> u_ingress.pin_data[41] (scan in)
  hold  shift/FF    +7.5 ps  the same path

Against run 8 (signoff-6), setup rose from +19.5 to +22.6 ps and hold went
from +7.6 to +7.5 ps. Cell area rose from 12,230 to 12,278 um2 with the 32
buffers at the input pins and the routed ECO's changes, and utilization from
63.62% to 63.67%. Power rose from 328.9 to 329.0 mW; IR drop, mutants and
coverage read as on run 8.

Hold buffers by class on this layout, counted from the routed database with
the same script as before (run record "Hold buffers, clock structure and
outline"):

==================================== ======== ======== ========
Class                                Run 7    Run 8    Run 9
==================================== ======== ======== ========
scan Q to SI                         18,476   1,883    1,868
short functional paths, flop to flop 5,033    8,601    8,465
functional paths ending in logic     845      1,476    1,446
SRAM data, mask and address pins     1,561    1,265    1,322
link and ring inputs                 3,393    2,762    2,770
total                                29,308   15,987   15,871
==================================== ======== ======== ========

The project's own checks on the same layout
-------------------------------------------

``make signoff`` ran every own check after the command, with ``-k``.

============================== ======== ================================================
Check                          Result   Figure
============================== ======== ================================================
scan flush                     pass     43 of 43 items on the final netlist
unknowns after reset           pass     14 of 14 items, RTL and final netlist
clock controllers, RTL         pass     24 of 24 items
clock controllers, netlist     pass     27 of 27 items, on cuts of the final netlist
clock controllers, timed       pass     21 of 21 items, with the routed layout's
                                        delays at SS and FF
bench in four states           pass     11 of 11 runs
floorplan and scan targets     pass     26 of 26 items, pins equal to doc/pin_order.csv
clock tree                     open     60 passed, 6 open: every limit met; the aims
                                        missed, listed as clock_tree.aims
utilization and outline        pass     63.67%, 446.04 x 223.02 um, 2.000:1
SLVT share                     pass     14.91% of cells
reset pins in test mode        pass     4 of 4 items
hand-off views                 open     12 passed, 3 open: setup arcs at SS and FF
                                        and hold at SS, pessimistic only, listed
============================== ======== ================================================

Clock trees from the pin, late arrivals with the 5% derate:

========== ========= =========== ========== ========== ===========
Clock      Mode      Insertion   Mean       Skew       At FF
           at SS
========== ========= =========== ========== ========== ===========
clk_core   func,     362.4 ps    339.7 ps   49.3 ps    257.5 ps,
           capture                                     43.8 ps
clk_link   func,     316.1 ps    268.0 ps   59.2 ps    214.4 ps,
           capture                                     34.3 ps
clk_ring   func,     206.1 ps    196.3 ps   17.8 ps    138.6 ps,
           capture                                     8.2 ps
scan_clk   shift     373.0 ps    349.5 ps   53.5 ps    261.7 ps,
                                                       46.8 ps
========== ========= =========== ========== ========== ===========

The aims of 350 ps and 50 ps at SS are missed by clk_core and scan_clk
insertion and by clk_link and scan_clk skew, six items in the three modes.
The latest clk_link sinks are the controller's own flops behind the tree
builder's delay chain (316.1 ps), which leaves 0.8 ps of the 60 ps skew
limit.

Hand-off views against flat timing, model minus flat slack over the 748
timed input ports (limit 3 ps either way): setup at SS from -11.0 ps
(``ring_in_data[30]``; seven ring data inputs and ``out_ready`` beyond 3 ps)
to 0.0, hold at SS from -4.2 ps (``out_ready``) to +0.9 ps, setup at FF from
-5.9 ps (``ring_in_valid``) to 0.0, and hold at FF from -1.0 to +0.6 ps. On
run 8 the hold arcs reached +5.3 ps at both corners on the optimistic side.

``make signoff`` exited 0.

A clean clone of commit 84f259c, which adds this record's first version,
then passed CI (``.ci/run`` with an empty HOME, 7 of 7 steps, about 30
minutes: function 749 s, check cases 100 s with 111 cases, formal 75 s,
flow 513 s, early 331 s, floorplan 10 s, equiv 32 s), and its flow gave run
9's stage figures again.

Not run
-------

- ``signoff run --release``, since items stay open.
- No other corner than SS, TT and FF.
