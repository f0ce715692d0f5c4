Setup repair at placement
=========================

Placed timing at SS missed by 153.7 ps (place-3). The worst paths were long
wires that placement leaves unbuffered: ``u_egress`` output flops to
``out_data`` pins 130 ps of wire away, and beat FIFO macro outputs to the
drain-bit select in ``u_beat_fifo``, with 111 ps of wire at the macro pin. The
flow repaired them only after the clock tree. We now run setup repair in the
placement stage, ahead of detailed placement, with the same ideal clocks and
budgets as the placement report.

The first sign-off run (route-3, see the first sign-off record) showed three
more faults, all in the scan paths, which the flow did not see:

- The flow timed the scan ports against ``clk_core`` with 3 ns bounds and no
  hold check, so the chain ends had no hold repair at the port and one chain
  end missed its budget to ``scan_out[7]``. The flow's constraints now take the
  same scan port budgets as the functional modes.
- Timing repair removed the port buffer of ``scan_in[3]``, so the port drove a
  flop's SI pin directly (hold -52.6 ps at SS, and a port-buffer fault). The
  scan port buffers are now dont_touch.
- The path out of each lockup latch was untimed in the flow alone. The
  functional and capture modes timed it as a ``clk_link`` to ``clk_core``
  path (-214 ps). In both modes scan_en deselects the SI pin it reaches, so
  the false path now stands in the constraints of both modes with that
  reason.

Results, both from the flow at eight threads:

========================== =================== ====================
Figure                     route-3             route-4
========================== =================== ====================
setup at placement         -153.7 ps, 38 ends  -23.7 ps, 4 ends
setup after routing (flow) +76.4 ps            +29.4 ps
router violations          3                   0
global-route overflow      11 tracks           1 track
cells after routing        88,368              88,152
clk_core insertion (flow)  413 to 435 ps       355.5 ps at most
========================== =================== ====================

Placement now meets the 5% bar (-35 ps) at SS with scan flops, clock gates,
OCV and uncertainty.

Sign-off on route-4 (``--only slack,electrical,routing``) passed routing and
electrical, and left setup at -33.4 ps on 146 endpoints. Every one is a
clock-gating check on ``out_ready`` into the cloned egress clock gates. The
flow reports that path at +96.9 ps. In a one-corner session of the layout
tool on the routed database, the wire capacitance it extracts on the
``out_ready`` input net is 1.2 fF, where sign-off extracts 6.2 fF, and its
clock arrivals are 100 to 135 ps earlier than sign-off's. The flow's routed
figures are therefore optimistic, and sign-off's are the ones listed. The
gap was not traced further.

Not checked in this run: hold on the flow's own figure (-29.2 ps at FF on
1,948 endpoints, most on route macro inputs) was not compared path by path
with sign-off, which reports hold at -18.5 ps on 49 endpoints in shift and
-4.1 ps on 18 in func.
