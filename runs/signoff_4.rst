Sign-off on run 6
=================

``signoff run signoff/buteo_rte.toml -j 12 --record`` on run 6 (flow of
commit a103007, eco-6), with an open list of the project's own rows only,
followed by ``make own-checks``. The command took 94 minutes, 75 of them in the constraint
audits of func and capture. Its verdict was **SIGNOFF PASS**: 28 checks
passed; frozen, antenna, rebuilt, levels, faults and record were not
applicable. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

An earlier start of the same run, with the open list of commit a103007, had
to be stopped after slack: that list still held a slack row, and the command
fails a pending row under which nothing fails.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        pass     54 of 54 items: setup +10.5 ps at SS in func and capture,
                      hold +6.4 ps at FF in every mode
constrained  pass     26 of 26 items, the lockup latch paths bounded
exceptions   pass     36 exceptions, 6,472 excepted endpoints
clocks       pass     port skew 29.7 ps on clk_core, mean arrival 381.8 ps at SS
bench        pass     latency 8 cycles, rate 100%
mutants      pass     90% caught, control 75%
coverage     pass     lines 99.9%, branches 99.0%
equiv, rtl   pass     routed netlist against the RTL, scan_en at 0
drc          pass     0 violations
lvs          pass     metal and vias traced to the cells' pins
ir           pass     2.21% (15.5 mV)
power        pass     328.7 mW on the workload at TT
routing      pass     0 router violations
============ ======== =============================================================

Worst paths from the reports::

  setup func/SS  +10.5 ps  out_ready -> u_egress.g_out[3].u_gate.u_icg (clock-gating check)
  hold  func/FF   +6.4 ps  u_beat_fifo.skid2_data[224] -> u_beat_fifo.skid1_data[163]
  hold shift/FF   +6.4 ps  the same path

The flow had read +14.9 ps of setup on the ``out_ready`` paths; sign-off
reads 4.4 ps less, inside the ECO's 10 ps margin. The request fields that
failed hold in shift on route-5 are not among the worst hold paths listed.

The project's own checks on the same layout
-------------------------------------------

``make own-checks``: scan flush of the eight chains, unknowns after reset,
the clock controllers on the RTL and on the routed netlist, the floorplan
and scan targets and the SLVT share (15.41%) passed. Two failed, both on
the open list:

- clock tree: clk_core insertion 408.3 ps at SS in func and capture, and
  scan_clk 412.3 ps in shift, against 380 ps, at the beat FIFO's skid
  registers; skew passes in every domain, mode and corner (55.4 ps on
  clk_core at SS). Route-4 read 386.1 ps; the rise was not traced.
- utilization: 67.02% against 63% within 3 points. The die that gives 63%
  for this design is 452.7 x 226.4 um (102,489.5 um2, core 99,574.4 um2).
