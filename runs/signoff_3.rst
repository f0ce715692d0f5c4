Sign-off on route-5, stopped early
==================================

``make signoff THREADS=12`` (``signoff run signoff/buteo_rte.toml -j 12``,
then the project's own checks) was started on run 5 (flow of commit 4d17d3d,
eco-5). It was stopped after 33 minutes, when 24 checks had reported, to make
way for run 6, whose only change answers the one miss that this run had
found. The constraint audits, drc, mutants and the own checks had not
reported, so this run gives no verdict.

============ ======== ==========================================================
Check        Result   Figure
============ ======== ==========================================================
slack        open     51 of 54 items passed: setup met in func and capture at
                      every corner, hold met in func and capture; hold in shift
                      missed (below)
equiv, rtl   pass     routed netlist against the RTL, scan_en at 0
lvs          pass     metal and vias traced to the cells' pins
electrical   pass     19 of 19 items
gatesim      pass     22 of 22 items
routing      pass     6 of 6 items
ir, power    pass     2 and 6 items
bench,       pass     as on route-4
coverage
============ ======== ==========================================================

Lines from the report::

  fail hold/shift/SS: -0.003629 ns (at least 0), u_ring_node.req_data[12]$_DFF_P_/QN
       to u_csr.cmd_data[12]$_DFF_P_/D; 3 of 56946 endpoints miss
  fail hold/shift/TT: -0.010259 ns (at least 0), same path; 13 of 56946 endpoints miss
  fail hold/shift/FF: -0.017904 ns (at least 0), same path; 31 of 56946 endpoints miss

Every miss is a request field of the register block (``u_csr.cmd_*``) loaded
from the ring node. In the functional modes this is a clock-domain crossing
without a hold check; in shift both ends run on ``scan_clk``, through the ring
clock mux on one side (225.8 ps at FF) and the core clock controller on the
other (273.8 ps). The flow's ECO of run 5 timed only the flow's constraints
and did not see it. Run 6 adds the shift mode to the ECO (see the record of
the routed ECO).

The setup miss of route-4 on the output clock gates is gone: the worst setup
item of this run passed in every mode and corner.
