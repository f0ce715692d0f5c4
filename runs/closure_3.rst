Clock tree with the macro clock gates
=====================================

Release 1.2 puts a clock gate in front of each of the 62 macro clock pins
(Buteo-RTE plan, Memories). Synthesis of the new RTL gave 53,844 cells, 366
more than release 1.1, with 178 clock gates against 116. These runs took the
new netlist through the flow to a layout whose clock trees meet the limits of
380 ps of insertion and 60 ps of skew at SS in every domain and mode. All ran
at eight threads. Figures at the tree are the tree builder's own latency line
(CTS-0901); figures from the pin are the own clock-tree check on the final
layout.

Runs
----

=============== ============================== ================ ==============
Run             Change                         clk_core at the  Result
                                               tree (ps)
=============== ============================== ================ ==============
10a             new netlist, die sized from    381.2 to 421.4   tree a level
                the cell area (446.58 x                         deeper
                223.29 um)
10b             10a with the output registers  370.6 to 411.4   not kept
                drawn together at their centre
10b, clean      the same step from a clean     386.6 to 420.6   6 router
clone           clone (the centre rounded                       violations
                otherwise)                                      left
10c             outline of release 1.1         366.1 to 402.9   shift over
                (446.04 x 223.02 um)                            the limits
10c with 10b    both                           366.2 to 403.3   no gain
10d             10c, the three scan clock      as 10c           shift still
                gates SLVT                                      over
10e (run 10)    10c, the core controller's     as 10c           every limit
                scan gate SLVT and beside                       met
                its OR
=============== ============================== ================ ==============

Deeper tree on the sized die
----------------------------

The 62 gates add 37 um2, and the floorplan script sized the die one row
taller and 0.54 um wider than release 1.1's. On that die the tree builder
built clk_core one level deeper: the path to the latest registers gained an
upper buffer, and clk_core reached 425.8 ps at global route against 391.9 ps
on run 9. The macro gates themselves were not the cause. With their clock
pins taken off the net before the tree was built (a scratch trial), the tree
still spanned 387.5 to 418.5 ps.

The latest sinks of 10a sat behind the sixteen output clock gates of
egress, which stay whole by out_ready. The 32 registers behind one gate had
spread over up to 56 x 67 um (``g_out[0]``), and the gate's subtree took
four levels where run 9 had three. Drawing each group together at its
centre (10b) took 10 ps off the tree. The same step from a clean clone, whose
centre was rounded differently, gave 386.6 to 420.6 ps and left six router
violations at the read-data pins of ``u_replay.u_queue_low``. Moving the
gates to their registers instead cut the tree by 23 ps, but left
``out_ready`` 127 ps short of the gate enables at global route, so it was
not tried further.

Outline of release 1.1
----------------------

Run 8e had already shown a tree two levels deeper on a die 1 um wider (plan,
Clock insertion and skew). With the die held at release 1.1's 446.04 x
223.02 um (``DIE_HEIGHT`` in flow/config.mk), the tree spanned 366.1 to
402.9 ps, with or without the output registers drawn together, so that step
was dropped. Utilization at the routed stage is 63.5%. The routed stage left
three router violations, again at ``u_replay.u_queue_low``'s read-data pins,
and the routed ECO's detailed routing cleared them (0 violations).

=============== ========== ========== ========== ==========
Measure at SS   Run 9      10c        10d        10e
=============== ========== ========== ========== ==========
clk_core, func  362.4      371.9      371.6      371.6
scan_clk, shift 373.0      394.3      386.7      374.0
clk_core skew   49.3       43.3       43.3       43.3
clk_link skew   59.2       30.5       30.6       30.6
scan_clk skew   53.5       62.6       60.1       43.3
=============== ========== ========== ========== ==========

Shift insertion
---------------

On 10c the shift path to ``u_replay.pin_data[61]`` was 22.5 ps longer than
the func path to the same flop, all of it ahead of the core controller's OR::

  func   clk_core (in) 10.5   u_gate_fast (ICGx1 SLVT) 13.5   u_or 21.0
  shift  scan_clk (in) 11.6   u_gate_scan (ICGx1 LVT)  28.3   u_or 27.6

The flow's constraints stop scan_clk at the scan gates, so neither placement
nor repair sees them on a clock path. The fast gate had been sized SLVT by
repair and stood beside the OR, while the scan gate was LVT and 16 um away.
Swapping all three scan gates to SLVT (10d) took the core path down by
7.6 ps but sped up the ring's scan path as well, which holds the earliest
sinks in shift, so skew stayed at 60.1 ps. The routed ECO now swaps only the
core controller's scan gate and places it beside the OR (10e). The same
path then reads::

  shift  scan_clk (in) 14.4   u_gate_scan (ICGx1 SLVT) 15.7   u_or 22.7

and shift insertion comes within 2.4 ps of func.

Results
-------

Run 10 is 10e. The own clock-tree check on its final layout passes 63 items
with 3 open: the insertion aim of 350 ps for clk_core in func and capture
(371.6 ps) and for scan_clk in shift (374.0 ps). The skew aim of 50 ps is
met in every domain and mode, and clk_link skew fell from 59.2 to 30.6 ps
without a change aimed at it. The controller's own flops are no longer its
latest sinks (the latest is ``u_ingress.pin_data[95]`` at 278.8 ps).

Not checked: the sign-off command on 10a to 10e. The whole sign-off run is
on run 10 (runs/signoff_8.rst).
