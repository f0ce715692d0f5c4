Sign-off on run 10
==================

Run 10 is the layout of release 1.2, whose memory wrappers gate every macro
clock pin with the port enable (Buteo-RTE plan, Memories). It ran in a clean
clone of commit 881c2cd with ``make signoff THREADS=8``: the flow from
synthesis to the GDS, the sign-off command, and then the project's own
checks. The open list was taken from commit 7887b8c before the own checks
started, which changes only signoff/pending. The flow repeated run 10e of
runs/closure_3.rst at every stage.

The command took 73 minutes at ``-j 8``. Its verdict was **SIGNOFF PASS**:
27 checks passed. Lock was not applicable, because the clone has no locked
limits beside it. Frozen, antenna, rebuilt, levels and faults had nothing to
judge, and record wrote its figures to ``runs/signoff.csv``.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +17.4 ps at SS in func and capture,
                      hold +7.4 ps at FF in shift, +8.7 ps in func and capture
clocks       pass     port skew 21.6 ps, clock skew 40.1 ps (all clocks, the
                      command's measure), mean clk_core arrival 342.4 ps at SS
constrained  pass     26 of 26 items
exceptions   pass     36 exceptions, 6,512 excepted endpoints
crossings    pass     13 of 13 items, 1,623 crossings
bench        pass     latency 8 cycles, rate 100%
mutants      pass     86.7% caught (26 of 30, one set aside), control 80%
coverage     pass     lines 99.9%, branches 99.0%
gatesim      pass     22 of 22 items
equiv, rtl   pass     routed netlist against the RTL, scan_en at 0
size         pass     53,844 synthesized cells, 77,515 placed
goals        pass     die 446.04 x 223.02 um, 99,475.8 um2 (goal 102,300)
drc          pass     0 violations
lvs          pass     7 of 7 items
ir           pass     1.61% (11.3 mV) on VDD, 1.53% on VSS
power        pass     115.5 mW on the workload at TT
routing      pass     6 of 6 items, 0 router violations
============ ======== =============================================================

Worst paths from the reports::

  setup func/SS    +17.4 ps  out_ready -> u_egress.g_out[0].u_gate.u_icg/ENA
  hold  func/FF     +8.7 ps  u_csr.resp_data[12] -> u_csr.cmd_data[9] (scan in)
  hold  shift/FF    +7.4 ps  in_data[204] -> u_ingress.pin_data[204]

Release 1.1 against 1.2
-----------------------

============================== =============== ===============
Figure                         signoff-7 (1.1) signoff-8 (1.2)
============================== =============== ===============
power on the workload at TT    329.0 mW        115.5 mW
macro clock pins               226.1 mW        13.8 mW
IR drop, VDD and VSS           2.73%, 2.59%    1.61%, 1.53%
setup at SS                    +22.6 ps        +17.4 ps
hold at FF                     +7.5 ps         +7.4 ps
port skew                      26.5 ps         21.6 ps
cells, synthesized and placed  53,478, 79,659  53,844, 77,515
cell area                      12,278 um2      12,159 um2
utilization                    63.67%          63.55%
============================== =============== ===============

runs/power_2.rst splits the power by group. The IR check takes each macro
at its fixed share and the cells at their workload power, and the drop fell
with the macro clock pins' power.

Macro clock gates
-----------------

Each of the 62 gates' enables is timed by the cell's clock-gating check in
every mode. scripts/macro_gate_slack.tcl read the final DEF with the
sign-off command's parasitics of each corner and gave the worst slack by
macro kind (ps):

============== ===== ============= ================ ============
Macros         Gates Setup SS func Setup SS capture Hold FF, all
                                                    three modes
============== ===== ============= ================ ============
route table       32 +227.9        +227.9           +88.1
health bits        8 +142.2        +142.2           +84.3
beat FIFO         16 +74.7         +120.4           +128.3
replay queue       4 +78.3         +78.3            +144.9
flow state         2 +336.0        +336.0           +126.7
============== ===== ============= ================ ============

Every one of the 62 enables was timed in each mode. The worst setup path of
the block stays at an output gate of egress, as on run 9.

Mutants
-------

The draw changed with the new gate instances. Mutant 12 is new and survives:
the clock pin of the read gate of FIFO bank 6 held low, so that the bank is
never read. That bank holds beat bits 447 to 384, the ``route`` field of
slot 3, and its read data does not reach an output, because every head
leaves with the looked-up route and every empty slot as zeros (plan,
Memories). No test at the ports can see this mutant, which is why every bench
run passed with it. The proof ``macro_clock`` in ``make formal`` catches it,
since it requires a macro clock edge for every access. We ran the proof on a
copy of the RTL in which the read gate of the 64x64 wrapper has its clock pin
tied low. It failed on ``small_read_edge`` in its first step, while the same
run on the unchanged RTL proved all 10 properties. The proof reads only the
wrappers, so it catches this fault when it is in the wrapper that every FIFO
bank uses. It would not catch a bank's read clock cut off in the FIFO itself.
Its check case ``formal_read_wrong_clock`` also fails the proof on a read
gate that is fed by the wrong clock.
The other survivors are those of run 9, and mutant 15 of run 9, which was
set aside, is no longer drawn.

Own checks
----------

``make signoff`` ran the project's own checks after the command on the same
layout, with the open list of commit 7887b8c, and exited 0:

====================== =====================================================
Check                  Result
====================== =====================================================
scan flush             43 of 43, every chain through the routed netlist
four-state             14 of 14
clock controllers      24, 27 and 21 items, RTL, netlist and with delays
bench in four states   11 of 11
floorplan              26 of 26
clock tree             63 passed, 3 open: the insertion aim of 350 ps
                       (371.6 ps in func and capture, 374.0 ps in shift)
utilization            63.55%, outline 2:1
SLVT share             15.50%
reset pins             4 of 4
views                  11 passed, 4 open: the models' setup and hold arcs
                       at the ring inputs, pessimistic by up to 11.9 and
                       14.7 ps at SS and 5.0 ps at FF
====================== =====================================================

Clock insertion and skew at SS from the clock-tree check:

========== ======= ============ =========
Clock      Mode    Insertion    Skew
========== ======= ============ =========
clk_core   func    371.6 ps     43.3 ps
clk_link   func    278.8 ps     30.6 ps
clk_ring   func    203.4 ps     19.8 ps
scan_clk   shift   374.0 ps     43.3 ps
========== ======= ============ =========

Equivalence in CI
-----------------

``make equiv`` runs the equivalence tool on the routed netlist in three
jobs. The first, the RTL against the netlist with each cloned clock gate
folded into its original, is proven on run 10. The second at first ended
without an answer: the tool paired none of the 598 cloned gates, where it
had paired run 9's 537, and three other claims gave no answer either. The
cause lies in the netlist. The repair after the clock tree built the enable
logic of ``gen_lane[2].u_lane.g_event_copy[3].u_gate.u_icg`` a second time
(``remap18817`` and ``remap18818``), and 13 of the gate's 15 clones take
their enable from that copy. The tool pairs a clone with its original only
where both take their enable from the same logic, and this one gate left
every clone unmatched. With only that gate's clones unfolded the job ended
the same way, and with the other 583 clones it proved in 4 s. The copy for
the clone job now has those 13 enable pins on the original's net, and a
third job proves that copy against the routed netlist register by register.
On run 10's netlist the three jobs prove in 27, 5 and 4 s (tools/README.rst).
The open list no longer carries ``equiv.clones``.
