Sign-off on run 7
=================

``signoff run signoff/buteo_rte.toml -j 12 --record`` on run 7 (flow of
commit 580d345, eco-7), followed by ``make own-checks``. The command took 73
minutes, most of them in the constraint audits of func and capture. Its
verdict was **SIGNOFF PASS**: 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record were not applicable. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote.

Run 7 differs from run 6 only in the clock trees (run record "Clock insertion
delay"), so the layout is the same up to placement.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +16.7 ps at SS in func and capture,
                      hold +6.3 ps at FF in every mode
constrained  pass     26 of 26 items, the lockup latch paths bounded
exceptions   pass     36 exceptions, 6,436 excepted endpoints
clocks       pass     port skew 28.2 ps on clk_core, mean arrival 339.0 ps at SS
bench        pass     latency 8 cycles, rate 100%
mutants      pass     90% caught, control 75%
coverage     pass     lines 99.9%, branches 99.0%
equiv, rtl   pass     routed netlist against the RTL, scan_en at 0
drc          pass     3 of 3 items
lvs          pass     7 of 7 items
ir           pass     2.21% (15.5 mV) on VDD, 1.95% on VSS
power        pass     329.1 mW on the workload at TT
routing      pass     6 of 6 items
============ ======== =============================================================

Worst paths from the reports::

  setup func/SS    +16.7 ps  out_ready -> u_egress.retire_count[3]
  hold  func/FF     +6.3 ps  u_csr.resp_data[0] -> u_csr.cmd_data[13]
  hold  shift/FF    +6.3 ps  the same path

Setup rose from +10.5 ps on run 6, where the worst path ran from
``out_ready`` into the output clock gates.

The project's own checks on the same layout
-------------------------------------------

``make own-checks`` stopped at its first failing target, so the SLVT share
was run after it on its own (``make check-vt-share``). The target now runs
every check, as ``make signoff`` does. Scan flush of the eight
chains, unknowns after reset, the clock controllers on the RTL and on the
routed netlist, the floorplan and scan targets, the clock trees and the SLVT
share (13.76% of cells) passed:

- clock tree: clk_core insertion 365.3 ps at SS in func and capture, scan_clk
  370.4 ps in shift, against 380 ps; skew 54.4 ps on clk_core and scan_clk
  at SS, 39.6 ps at FF, against 60 ps.

One failed, and the open list carries it:

- utilization: 66.88% against 63% within 3 points. The die that gives 63%
  for this design is 452.3 x 226.1 um (102,276.0 um2, core 99,363.9 um2).

Surviving mutants
-----------------

Eight mutants survive the bench, three of 30 in the whole set and five of 20
in the control set, the same as on run 6. Each was switched into a scratch
copy of the RTL and all eleven bench runs were repeated on it. Every run
passed at the ports, and monitors in the copy showed why. No port-level test
can tell these mutants from the design, so none was added. The reasons below
come from that simulation and from reading the logic. No formal proof was
run.

===================================== =================================================
Mutant                                Why the ports cannot see it
===================================== =================================================
ring clock mux, ``~test_mode`` at 0   It acts only with ``test_mode`` low and
                                      ``scan_en`` high, or just after test mode ends.
                                      Leaving test mode, the ring clock then opens
                                      three ring cycles after ``scan_en`` falls, as
                                      the plan states.
lane 3 late data, bit 3 at 1          A late rank-3 health clear in lane 3 always
                                      meets a pending event or an unused stack, which
                                      makes the stack unusable either way.
dispatch scan settle reset value      The counter runs out two cycles after reset.
                                      Route writes wait at least 64 cycles for the
                                      health clear.
lane 0 first_blocked inverted         The health model returns the old word on a
                                      read and write of one word, and forwarding
                                      covers the written bits. The lane's own
                                      assertion fires, but mutant runs leave
                                      assertions out.
scanner waiting count, bit 3 at 0     At most six scan reads are outstanding, so bit
                                      3 is never set.
dispatch write settle count, bit 1    The count still reaches zero after six cycles,
                                      and only zero is used.
dispatch table age, bit 2 inverted    The age still first reads 15 on the sixteenth
                                      cycle, and at 15 the table operation is always
                                      granted.
dispatch write settle loaded as 4     Scan reads resume two cycles sooner after a
                                      route write, and their clears still land after
                                      the write's health bits.
===================================== =================================================

With the stricter register file models of run record "Unknowns in the
four-state bench", the bench catches lane 0 first_blocked inverted, and seven
mutants survive.

Three branches that hold an age counter at 15 (dispatch) can never be reached
for the same reason. With the ring node's line 88, they are the code that
coverage leaves uncovered.
