Spare cells on run 10's floorplan
=================================

Run 10s is run 10 with the nine spare groups of Buteo-RTE plan, Floorplan,
Spare cells. It starts from run 10's synthesis and floorplan and runs
placement, the clock trees, global route and detailed route at four
threads. A run of the same commit without spares at four threads gave run
10's placement and tree figures exactly, so every difference below comes
from the spares.

The stitching hook added 999 cells of 124.3 um2 after global placement,
which gave the same wire length as run 10 (1,093,866.91 um):

::

  Spares: lane0    111 cells,  13.81 um2, 8 rows at (53.94, 130.56) um
  Spares: spine    111 cells,  13.81 um2, 8 rows at (222.63, 130.41) um
  Spares: dispatch 111 cells,  13.81 um2, 8 rows at (214.53, 55.07) um
  Spares: 999 cells, 124.27 um2 in 9 groups
  Scan: 16885 flops on 8 chains of 2110 to 2111, 2 lockup latches

Detailed placement moved no cell more than 17.2 um. The floorplan check
passes 45 of 45 items on the placed DEF, with every group inside its area
and its full count. One spare flop in lane 0 was sized to ``SDFHx3`` by
repair, which the check allows. The tree builder took the 108 spare flops
as clk_core sinks (``spare_lane0_sdfhx1_0`` hangs on
``clknet_leaf_151__021871_``), and global route ended without overflow.

On the global-route netlist (``5_1_grt.v``) the scan flush check passes 43
of 43 items, with eight chains of 2,110 or 2,111 flops traced and flushed.
The equivalence run on the same netlist proves the RTL against it
(EQUIVALENT, exit 0), so the spare flops, which the RTL lacks, do not stand
in the way. Its second job, the netlist against its copy with the cloned
clock gates folded, was proven too, and ``make equiv`` therefore fails on
the open-list row ``equiv.clones``, which stands for run 10's routed
netlist, so we left the row as it is.

================================= ============= ============
Figure                            run 10        run 10s
================================= ============= ============
setup WNS, placement              +13.5 ps      +5.4 ps
setup WNS, TNS after the tree     -15.6, -51.9  -32.9, -209.7
setup WNS, TNS at global route    -93.2, -169.9 -31.9, -55.3
hold WNS at global route          +7.3 ps       +8.0 ps
clk_core insertion, tree (flow)   407.9 ps      410.5 ps
skew clk_core, clk_link, clk_ring 42.0, 27.1,   42.4, 45.5,
at global route                   6.8 ps        25.2 ps
global-route overflow             0             0
unconstrained endpoints           0             1
router violations                 0             9
cell area, routed DEF             12,024.1 um2  12,139.5 um2
cells, routed DEF                 75,798        76,473
utilization, routed DEF           63.41%        63.53%
SLVT share, routed DEF            15.85%        16.55%
================================= ============= ============

The cell, utilization and SLVT figures come from the utilization and SLVT
checks on the router's DEF, which count the ties too. The spares add
115 um2 there rather than 124 um2, because repair on the changed placement
took fewer cells elsewhere, and the SLVT share rises by 0.7 points for the
same reason although every spare is LVT.

Setup moves both ways between the stages by more than the spares could
explain locally (no path of the setup reports passes a spare), so we read it
as the usual response of repair to a changed placement. The link and ring
trees moved in the same way, with clk_link skew still under the 50 ps aim.

Two faults are left open. The repair after the tree left the sum output of
the full adder ``_093908_`` without a load, which the stage report counts
as one unconstrained endpoint. The detailed router left 9 violations
(shorts and spacing to the M4 supply stripes) at three M4 pins of
``u_replay.u_queue_low.gen_macro.u_macro`` (``wmask_in[0]``,
``wmask_in[6]`` and ``rdata_out[8]``), the pin edge that the floorplan
already steers against the M5 straps. No spare stands within 140 um of it.
After the tree both runs had the tie of ``wmask_in[0]`` east of the macro,
away from its pin. Run 10's repair at global route moved it back into the
pin channel, and run 10s's left it there. The extraction of the stage
report refuses a layout with such faults, so the routed ECO, the routed timing
and the whole sign-off run were not run on run 10s.
