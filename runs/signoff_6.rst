Sign-off on run 8
=================

Run 8 is the closing layout. The flow ran in a clean clone of commit b1497fc
(``make signoff THREADS=8``) and reproduced run 8b at every stage. The
command itself was stopped before its end and started again in a clean clone
of commit 9a69d5f, which differs only in the Makefile's sign-off line
(``--record``) and in documents. There every flow stage read "inputs
unchanged" on the copied build folder, and ``make signoff`` ran the command
and then the project's own checks.

The command took 78 minutes at ``-j 8``, most of them in the constraint
audits. Its verdict was **SIGNOFF PASS**: 27 checks passed. Lock was not
applicable, because the clone has no locked limits beside it; ``signoff
lock`` in the working checkout reads LOCK PASS. Frozen, antenna, rebuilt,
levels and faults had nothing to judge, and record wrote its 15 figures to
``runs/signoff.csv``.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +19.5 ps at SS in func and capture,
                      hold +7.6 ps at FF in func and capture, +8.2 ps in shift
clocks       pass     port skew 24.9 ps, clock skew 51.9 ps (all clocks, the
                      command's measure), mean clk_core arrival 331.4 ps at SS
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,468 excepted endpoints
crossings    pass     13 of 13 items, 1,612 crossings
bench        pass     latency 8 cycles, rate 100%
mutants      pass     90% caught, control 80%
coverage     pass     lines 99.9%, branches 99.0%
gatesim      pass     22 of 22 items
equiv, rtl   pass     routed netlist against the RTL, scan_en at 0
size         pass     53,478 synthesized cells, 79,636 placed
goals        pass     die 446.04 x 223.02 um, 99,475.8 um2 (goal 102,300)
drc          pass     0 violations
lvs          pass     7 of 7 items
ir           pass     2.73% (19.1 mV) on VDD, 2.59% on VSS
power        pass     328.9 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
============ ======== =============================================================

Worst paths from the reports::

  setup func/SS    +19.5 ps  u_beat_fifo.gen_bank[3] read -> u_beat_fifo.fifo_draining[1]
  hold  func/FF     +7.6 ps  in_data[428] -> u_ingress.pin_data[428]
  hold  shift/FF    +8.2 ps  u_ingress.pin_data[29] -> u_ingress.pin_data[41]

Against run 7 (signoff-5), setup rose from +16.7 to +19.5 ps and hold from
+6.3 to +7.6 ps with 3 ps margins in place of 5 ps, cell area fell from
13,333 to 12,230 um2 and utilization from 66.9% to 63.6%. IR drop rose from
2.21% to 2.73% on VDD, on a die 1.6% wider with the same grid.

Hold buffers by class on this layout, counted from the routed database (run
record "Hold buffers, clock structure and outline"):

==================================== ======== ========
Class                                Run 7    Run 8
==================================== ======== ========
scan Q to SI                         18,476   1,883
short functional paths, flop to flop 5,033    8,601
functional paths ending in logic     845      1,476
SRAM data, mask and address pins     1,561    1,265
link and ring inputs                 3,393    2,762
total                                29,308   15,987
==================================== ======== ========

The project's own checks on the same layout
-------------------------------------------

``make signoff`` ran every own check after the command, with ``-k``.

============================== ======== ================================================
Check                          Result   Figure
============================== ======== ================================================
scan flush                     pass     43 of 43 items, eight chains of 2,097 or 2,098
                                        flops traced and flushed on the final netlist
unknowns after reset           pass     14 of 14 items, RTL and final netlist
clock controllers, RTL         pass     24 of 24 items, both controllers and the ring
                                        clock mux, eight seeds
clock controllers, netlist     pass     27 of 27 items, on cuts of the final netlist
clock controllers, timed       pass     21 of 21 items, with the routed layout's
                                        delays at SS and FF
bench in four states           fail,    see below; 11 of 11 runs pass
                               judge
floorplan and scan targets     pass     26 of 26 items, pins equal to doc/pin_order.csv
clock tree                     pass     52 of 52 items, figures below
utilization and outline        pass     63.62%, 446.04 x 223.02 um, 2.000:1
SLVT share                     pass     13.66% of cells
reset pins in test mode        pass     4 of 4 items
hand-off views                 open     11 passed, 4 open: the ring input arcs of the
                                        models, listed in signoff/pending
============================== ======== ================================================

The four-state bench check failed all eleven runs with "the bench did not
reach its verdict". Every run had exited 0 with BENCH PASS, but the reset
pin checkers print their summaries after the verdict, and the judge took only
the last line. Commit 4479cb9 makes the judge take the bench's last verdict
line. The same eleven logs then read 11 passed, 0 failed. The check was not
run again through ``make`` on this layout.

Clock trees at SS, from the pin, late arrivals with the 5% derate:

========== ========= =========== ========== ========== =========
Clock      Mode      Insertion   Mean       Skew       At FF
========== ========= =========== ========== ========== =========
clk_core   func,     362.2 ps    339.8 ps   48.3 ps    256.5 ps,
           capture                                     42.5 ps
clk_link   func,     316.1 ps    268.3 ps   59.2 ps    214.4 ps,
           capture                                     34.1 ps
clk_ring   func,     206.2 ps    196.6 ps   17.6 ps    138.6 ps,
           capture                                     8.2 ps
scan_clk   shift     373.1 ps    349.9 ps   53.6 ps    260.8 ps,
                                                       45.9 ps
========== ========= =========== ========== ========== =========

The latest clk_link sinks are the controller's own flops behind the tree
builder's delay chain (316.1 ps, the rest of the domain at most about
282 ps), which leaves 0.8 ps of the 60 ps skew limit.

Also run on the same build folder, as CI does: ``make early`` (SIGNOFF
PARTIAL, 4 passed) and ``make equiv`` (EQUIVALENT, exit 0). A clean clone of
commit 9b703fe then passed CI (``.ci/run`` with an empty HOME, 7 of 7 steps,
about 25 minutes), and its flow gave run 8's stage figures again.

Not run
-------

- ``signoff run --release``, since items stay open.
- No other corner than SS, TT and FF.
