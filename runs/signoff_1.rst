First sign-off
==============

The first whole run of ``signoff run signoff/buteo_rte.toml -j 8 --record``
was made on route-3 (flow of commit 0aa09db, GDS at 6_final). It took 93
minutes. Three constraint audits, one per mode at SS on one thread each, took
the last 40 of them. The verdict was SIGNOFF FAIL, but most failures were
bookkeeping: 18 checks passed under a row of the open list that had nothing
left to fail, and that list was written again after the run.

These checks failed on the design:

================ ===================================================================
Check            Miss
================ ===================================================================
slack            setup -214 ps at SS in func and capture, ``scan_lockup_1/Q`` (on
                 ``clk_link``) to an SI pin of ``u_beat_fifo`` (on ``clk_core``);
                 ``scan_out[7]`` -111 ps at SS in func; hold -52.6 ps at SS,
                 ``scan_in[3]`` to an SI pin, and 32 shift endpoints at FF
electrical       ``scan_in[3]`` drives logic with no buffer
structure        the two lockup latches are not listed under [[allow]]
routing          3 router violations at the pin edge of ``u_replay.u_queue_low``
mutants          23 of 30 caught (76.7%, bar 85%)
================ ===================================================================

Lines from the report::

  fail setup/func/SS: -0.21406 ns (at least 0), scan_lockup_1/Q to
       u_beat_fifo.fifo_data[24]$_DFF_P_/SI; 1 of 40045 endpoints miss
  fail output_setup/func/SS: -0.11111 ns (at least 0),
       u_replay.pin_data[127]$_DFF_P_/QN to scan_out[7]; 2 of 565 endpoints miss
  fail hold/func/SS: -0.052624 ns (at least 0), scan_in[3] to
       gen_lane[1].u_lane.l5_slot[50]$_DFF_P_/SI; 2 of 39977 endpoints miss
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
  fail all: 76.667 % (at least 85), 23 of 30 caught

Every functional path met setup and hold. Equivalence of the routed netlist
(rtl and equiv), crossings, gate-level simulation, the grid, IR drop, power,
DRC on the sampled windows, LVS, coverage and the clock checks passed.
Sign-off figures of this run: 329.75 mW at the workload, 1.27 m of wire.

Fixes that followed, each in the flow or the constraints (see the record of
the setup repair at placement): the flow times the scan ports at their
functional budgets, the scan port buffers are kept out of repair, and the
lockup latch paths are untimed in func and capture, because scan_en deselects
the SI pin that they reach. The latches are listed under [[allow]]. The bench
gained the tests that catch the surviving mutants (27 of 30 in the run of the
bench alone). No RTL change was asked for.
