Hand-off views of run 7
=======================

We built the hand-off views from the final files of run 7 (the flow of
commit 580d345), read in place through ``VIEWS_SRC``, and checked that they
agree with one another and with flat timing::

    make -j 2 check-views VIEWS_THREADS=1 VIEWS_SRC=<run 7>/flow/results/asap7/buteo_rte/base

The layout flow was not run for this record. The pin order was generated
from the same routed DEF with ``make pin-order``.

Views
-----

===================================== ==============================================
File                                  Made from
===================================== ==============================================
``buteo_rte.gds``, ``.odb``, ``.def`` copies of ``6_final.gds``, ``.odb``, ``.def``
``buteo_rte.lef``                     the final database, every used layer blocked
``buteo_rte.v``, ``.physical.v``      the final database, without and with the
                                      142,852 fill, decap and tap cells
``buteo_rte_ss.lib``, ``_ff.lib``     the final database and ``6_final.spef``, one
                                      corner a session, func constraints without the
                                      clock ports' driving cell
``buteo_rte_ss.spef``, ``_ff.spef``   copies of ``6_final.spef``, the flow's own
                                      extraction (the platform's rules have one
                                      corner)
``buteo_rte_func.sdc`` and the other  the project's constraints read in OpenSTA with
two modes                             SS and FF loaded, and written back
===================================== ==============================================

Each SDC session took 4 to 6 minutes, each flat timing session 2 minutes, and
each model under a minute. The whole ``check-views`` took about 25 minutes at
two sessions of one thread.

Check
-----

``make check-views`` ended with 11 passed, 0 failed and 4 open. The ports of
the LEF, both models and the netlist agree (1,319 signal ports), every LEF
pin lies on the routed DEF's layer and shape to the DEF unit, and each model
carries the nominal voltage and temperature of its own corner's cells.

The three written SDC files, read alone, gave the same worst slack and total
negative slack per clock at both corners and the same slack at each of the
2,635 port and direction pairs as the project's constraints, with a gap of
0.00 ps. Their port budgets stand on the clock pins that the helper chose
with both corners loaded (``u_beat_fifo.skid1_data[308]`` for clk_core,
``u_ingress.pin_data[321]`` for clk_link). Sign-off reads one corner a
session and may choose another register near the mean.

Flat timing here is the routed netlist with the flow's SPEF in OpenSTA, with
each port budget set to zero on its own clock. The model is timed the same
way through a wrapper that holds it as one cell, so each slack difference is
the error of the arc at that port.

======= ===================== ======= ============ ================== ========
Corner  Arc                   Ports   Model - flat Worst port         Verdict
                                      (ps)
======= ===================== ======= ============ ================== ========
SS      setup at inputs       748     -12.4 to 0.0 ring_in_data[28]   open
SS      hold at inputs        748     0.0 to +5.5  ring_in_data[8]    open
SS      clock-to-output late  565     -0.9 to +0.5 out_data[223]      pass
SS      clock-to-output early 565     -1.0 to +0.2 out_data[250]      pass
FF      setup at inputs       748     -6.3 to 0.0  ring_in_data[8]    open
FF      hold at inputs        748     0.0 to +5.6  ring_in_data[8]    open
FF      clock-to-output late  565     -0.6 to +0.5 out_data[237]      pass
FF      clock-to-output early 565     -0.6 to +0.2 out_data[250]      pass
======= ===================== ======= ============ ================== ========

Every input outside ``ring_in_*`` agrees within 0.05 ps. The ring inputs
differ for two reasons:

- Sixteen ring inputs carry 11 to 16.5 fF of net and pin load at the pin,
  where the other inputs carry about 1 fF in front of their port buffer. The
  model holds that load as a lumped pin capacitance, so the top's driver
  reaches the pin faster than in flat timing (32.2 ps against 38.2 ps at
  ``ring_in_data[8]``). Hold reads up to 5.6 ps optimistic there.
  The hold slack of these ports at their real budgets is 31 ps or more, so
  nothing is hidden on run 7.
- On ``ring_in_data[24]`` to ``[32]`` the model writer's own timer gives the
  AO32 in front of the ring output register 73.9 ps where OpenSTA gives
  61.8 ps. The model agrees with the writer's own flat timing (slack
  3,824.1 ps against 3,824.0 ps), so setup reads up to 12.4 ps pessimistic.

The four items stand in signoff/pending with these causes. A port buffer on
each ring input would remove the first cause.

The reset pins are bounded by a maximum delay without clock latency, which a
Liberty check arc cannot carry. Their setup is listed apart: at SS the model
reads 867.3, 1,112.6 and 4,019.1 ps of slack at ``rst_core_n``,
``rst_link_n`` and ``rst_ring_n`` where flat timing reads 614.3, 886.6 and
3,859.9 ps. A top must keep the block's reset bounds from the written SDC.

The FF model's early clock-to-output of ``nak_ready`` is 283.3 ps against
436.9 ps at SS, so the fast view carries its own corner.

Pin order
---------

``doc/pin_order.csv`` lists the 1,319 signal pins: 1,158 on the south edge
and 79 on the north edge on M5, 41 on each of the west and east edges on M4.
Every bus is in ascending bit order. The placed DEF of run 7 matches it in
edge, layer, position and order, and the floorplan check now holds every
placement to it.

The routed layout differs from the plan in two points, which the
integration notes now state:

- the valid and ready pins of ``in_*``, ``out_*`` and ``nak_*`` stand at the
  east end of their bus, not the west end,
- the test ports sit beside the clock pins at the top of the spine, not at
  the ends of the north edge.

Not checked
-----------

``tests/run_check_cases.sh`` passed all 79 cases, the new view and pin
order cases among them.

- No TT model was built.
- The GDS and the database are copies and were not read back. The LEF
  abstract was not read by a router.
- Flat timing used the flow's extraction, not sign-off's. Setup at SS read
  +14.7 ps and hold at FF +6.7 ps with both corners loaded, against +16.7 and
  +6.3 ps at sign-off.
- The models were not timed in a real top, only through the wrapper.
