Sign-off on route-4
===================

The second whole run of ``signoff run signoff/buteo_rte.toml -j 8 --record``
was made on route-4 (flow of commit c11b890). It took 100 minutes, the last 45
of them in the three constraint audits. The verdict was SIGNOFF FAIL: 26
checks passed, slack stayed open on its listed row, and one check failed on
the constraints.

============ ======== =============================================================
Check        Result   Figure
============ ======== =============================================================
slack        open     setup -33.4 ps at SS on 146 endpoints in func and capture;
                      hold -18.5 ps at FF on 49 endpoints in shift, -4.1 ps on 18
                      in func and capture
constrained  fail     the lockup latch paths had no bound as crossings
mutants      pass     27 of 30 (90%), control 15 of 20 (75%)
coverage     pass     lines 99.9%, branches 99.0%
bench        pass     latency 8 cycles, rate 100%
equiv, rtl   pass     routed netlist against the RTL, scan_en at 0
drc          pass     258 rules on 194 sampled windows
lvs          pass     metal and vias traced to the cells' pins
ir           pass     2.21% on VDD, 1.95% on VSS (limit 3%)
power        pass     330.3 mW on the workload at TT
clocks       pass     port skew 19 ps on clk_core (limit 35 ps)
routing      pass     no violation
============ ======== =============================================================

Lines from the report::

  fail setup/func/SS: -0.033388 ns (at least 0), out_ready to
       clone_7_u_egress_g_out_6__u_gate_u_icg/ENA; 146 of 40348 endpoints miss
  fail hold/shift/FF: -0.018467 ns (at least 0), u_ring_node.req_data[11]$_DFF_P_/QN
       to u_csr.cmd_data[11]$_DFF_P_/D; 49 of 57972 endpoints miss
  fail crossings/func: clk_link to clk_core: no bound on the paths to
       u_beat_fifo.fifo_data[24]$_DFF_P_/SI; clk_ring to clk_link: no bound on
       the paths to u_ingress.pin_data[18]$_DFF_P_/SI

The setup miss is a clock-gating check. ``out_ready`` enters at 355 ps after
the mean clock arrival and fans out through about twelve stages to the egress
clock gates and their clones, whose clock arrives about 85 ps before the mean.
The flow's own extraction put the same path at +96.9 ps (see the record of
setup repair at placement), so its repair stopped short.

The constraints fault came from the false path out of the lockup latches,
which the first sign-off run had asked for. A crossing needs a bound, so in
func and capture those paths now take ``set_max_delay -ignore_clock_latency``
of one core period and no hold check. The flow keeps its false path. A run of
``--only constrained,exceptions,sdc`` on that change was started, but its
constraint audits had not finished after 90 minutes, when this record was
written, so sign-off has not yet confirmed the fix. A timing session on the
routed database with the new func constraints showed the bound applied: the
lockup path to ``u_beat_fifo.fifo_data[24]`` SI reports as a max_delay path of
85 ps against 696 ps.

The project's own checks on the same layout (``make own-checks``) passed the
scan flush of all eight chains, the unknowns run on RTL and netlist, the
controller runs on RTL and netlist, the SLVT share (11.4%) and the floorplan
check. They failed on clk_core insertion (386.1 ps at SS against 380), on
scan_clk skew in shift (61.2 ps against 60) and on utilization (66.6% against
63%). Each is on the open list.
