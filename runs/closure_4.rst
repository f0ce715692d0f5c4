Release 1.3 layout: spares, macro pin ties, router repair and hold
===================================================================

Runs 11a to 11f and run 11, the flow of this release from its commits on,
at eight threads (run 11f at four). They take release 1.2's flow to a layout
with spare cells and at most 10,000 hold buffers on the same outline. Run 11
repeats run 11c from a clean checkout (runs/signoff_9.rst).

========= ========================================================== ============================
Run       Change against the run before                              Result
========= ========================================================== ============================
11a       spare cells (runs/spares_1.rst) on release 1.2's flow      9 router violations at the
                                                                     east replay macro's M4 pins
11b       every tie of a macro pin moved onto the pin edge and       routed clean; clk_core
          fixed (640 ties)                                           439.6 ps, skew 99.2 ps
11c       ties fixed where placement leaves them, nets with router   routed clean, flow check
          violations routed again with another seed, M2 and M3 at    passes; 8,670 hold buffers
          12% and 18%, hold repair of missed ends only and none at   (10,338 with hold repair
          global route                                               at global route)
11d       as 11c before the last step, only ties beyond their        routed clean; clk_link skew
          macro's far edge fixed                                     66.5 ps
11e       11c with the sixteen output clock gates moved to the       clk_core 374.1 ps, setup
          middle of their registers                                  -90.5 ps at ``out_ready``
11f       11c on the die sized from the cell area (446.58 x 223.29   clk_core 439.1 ps at global
          um), through global route                                  route against 409.9 ps
========= ========================================================== ============================

The clock figures are the flow's own stage reports (both corners in one
session, the latest arrival at SS), which read 14.9 ps above the own
clock-tree check on run 10 (386.5 against 371.6 ps).

Router violations at the east replay macro
------------------------------------------

With the spare cells in, run 11a left nine violations at the west pin edge
of ``u_replay.u_queue_low``, on ``rdata_out[8]``, ``wmask_in[0]`` and
``wmask_in[6]``::

    violation type: Short
        srcs: net:VDD net:net16777
        bbox = (424.4880, 24.8640) - (424.5240, 24.8880) on Layer M4

The tie of ``wmask_in[0]`` stood at x 434.9 um, east of the macro, where run
10 had it at 420.7 um in the pin channel. Fixing every macro pin tie on its
pin edge (run 11b) routed clean but filled the pin channels, and the replay
registers' clock came 53 ps later than on run 10. Run 11c fixes the ties where
placement leaves them and moves only those beyond the far edge. Its first
route still left three violations at the same pin edge on another net
(``_022806_``). Taken alone, that net routed clean in 5 s with the router's
seed 1 and kept its violations with seed 2, so the route stage now routes
such nets again with seeds 1 to 4. Run 11 routed clean at the first pass.

Hold buffers
------------

runs/hold_1.rst found that the repair pads ends that already meet the hold
margin. With that padding off, run 11c still took 10,338 hold buffers, 2,046
of them from the repair at global route on estimated wires, 1,629 on flop to
flop paths. With hold left to the routed ECO on extracted wires it took
8,670. The class table of run 11 is in runs/signoff_9.rst.

Clock trees
-----------

================= ========= ========= ========= =========
Figure            Run 10    Run 11b   Run 11d   Run 11
================= ========= ========= ========= =========
clk_core latest   386.5     439.6     393.8     395.1
clk_core skew     43.2      99.2      46.4      55.2
clk_link skew     29.0      51.3      66.5      50.9
clk_ring skew     19.6      35.1      37.0      34.5
================= ========= ========= ========= =========

The latest clk_core sinks of run 11 are the output registers of
``u_egress.g_out[3]``, which stand at x 170 to 191 um while their clock gate
stands with the other fifteen beside ``out_ready`` at x 311 um. The builder
keeps these gates whole, since ``out_ready`` enables them unregistered (plan,
Closing on the routed layout). Run 11e moved them to their registers, which
brought clk_core to 374.1 ps but put each gate high in its own tree, 132 ps
before the mean register arrival that the port budget counts from, and
``out_ready`` missed its enables by 90.5 ps. It was not kept.

The skew of clk_link moves with the chain of buffers that the builder puts
in front of the link controller's eight flops at the top of the spine, to
balance them with the tree. The chain's cells set its delay, while the tree
below it routes faster than its estimate. On run 11d the chain of 14
buffers brought the flops to 325.1 ps against 279.0 ps for the latest other
register.

The second placement (run 11f) is the die that the floorplan script sizes
from the cell area, one row taller and 0.5 um wider. On the same flow the
tree came out 29 ps later at global route (439.1 against 409.9 ps, skew 67.3
against 46.6 ps). Neither placement meets the 350 ps aim, and they differ
by more than 10 ps. The outline stays pinned.

Not run: the routed ECO and sign-off on runs 11a to 11f. Run 11 is the
release (runs/signoff_9.rst).
