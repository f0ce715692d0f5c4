Release 2.0 clock trees: free output gates, sized gate copies and leaf Vt
=========================================================================

Trials 13a to 13k take release 2.0's RTL through the flow at four threads
(13i and 13j at eight) and change only the clock structure. Each trial after
13a starts from the placement of 13a, which is the same in all of them, except
13h on the die one row taller. Run 13 is the release, built from a clean
checkout (runs/signoff_11.rst).

========= ========================================================== ======== ========= =============
Trial     Change against the trial before                            At tree  Routed    Own check
                                                                     (flow)   (flow)    at SS
========= ========================================================== ======== ========= =============
13a       release 2.0's RTL, output gates no longer held whole,      421.4    408.5 /   393.2 / 55.4
          builder's own tree                                                  55.3
13b       every bank gate of the RTL takes the SLVT cell before the  417.0    390.4 /   -
          tree                                                                50.2
13c       13b, and each gate copy takes the SLVT cell after the      417.2    388.9 /   -
          tree                                                                54.1
13d       13c, with every gate and copy ICGx4 after the tree         406.0    377.2 /   -
                                                                              49.7
13e       13b with the designed trunk of the plan                    455.4    -         -
13f       13d, with each bank gate first moved to its registers      409.6    -         -
13g       13c, with ICGx1 to ICGx5 free, so that the builder sizes   381.7    363.2 /   348.3 / 54.8
          its copies by load                                                  54.7
13h       13g on the die one row taller, 446.58 x 223.29 um          394.5    367.4 /   352.2 / 55.8
                                                                              55.8
13i       13g at eight threads, with the leaf Vt balance of the      381.7    363.2 /   348.3 / 47.1
          routed ECO and a hold aim of 10 ps                                  47.0      (shift 350.2)
13j       13i, with the controllers' chains shortened and the core   381.7    363.2 /   348.3 / 47.1
          scan gate sized as the fast gate                                    47.0      (shift 348.9)
13k       13j's flow (release 2.0's commit) on the die one row       394.5    367.4 /   352.2 / 49.6
          taller, at four threads                                             49.5      (shift 350.5)
========= ========================================================== ======== ========= =============

The first two columns are the flow's own reports, clk_core's latest arrival
at SS in ps, and the routed one with its skew. The own check is the project's
clock-tree check on the final DEF and SPEF, insertion and skew of clk_core
in func and capture. The flow's reports read 15 ps or so above the own check
because they keep the clock ports' driving cell.

Output gates free
-----------------

On release 1.3 and 1.4 the sixteen output clock gates stood whole beside
``out_ready``, which reached their enables, and the registers of some of them
lay 130 to 200 um away. With the enable taken from registers (plan, Egress),
trial 13a lets the builder copy them like any other gate: each output gate
got 12 copies beside its registers. The placement is new, because the
changed RTL synthesizes to a new netlist (54,551 cells against release 1.3's
53,844), and the spare groups follow the medians of their units, so the CSR
and dispatch groups traded places (doc/spares.csv). The tree itself came out
later, 393.2 ps against 376.4 ps on run 12, and its latest sinks moved to
the lane tiles. Its latest path in 13a reached lane 0's event registers
at 82, 132 um through three leaf buffers in series that took it down to the
south band and back, and the last stage was a copy of an ICGx1 LVT gate.

Gate cells
----------

The builder copies a gate with the cell of the smallest drive and the LVT
threshold, whatever cell the original has, since the larger gates were on
the flow's don't-use list. A copy driving some 30 registers then took 50 to
60 ps at SS (53.6 ps on 13c for ``u_replay.pin_data``), where ICGx4 drives
23 fF in 43 ps against 110 ps for ICGx1, for 0.16 um more width. 13b and 13c
gave the originals and then the copies the SLVT cell, which moved the
routed tree by 1.5 ps on 13c, since its latest path was the copy's load.
13d gave every gate and copy ICGx4 after the tree. The gated branches came
out earlier, but the branches without a gate kept the delay that the
builder had added to match the slow copies, three leaf buffers wandering
down and back up to lane 1's operation registers, and set the latest
arrival at 377.2 ps in the flow's report.

13g frees ICGx1 to ICGx5, so that the builder sizes each copy by its load
when it builds and balances the tree (115 ICGx1, 210 ICGx2, 276 ICGx3, 102
ICGx4 and 23 ICGx5 on 13g), and each copy then takes the SLVT cell of its
size. Repair also sized the controller's fast gate up to ICGx2, which took
16 ps off the pin-to-OR part (58.8 against 75.2 ps). The own check gives
348.3 ps in func and capture, with 54.8 ps of skew.

Designed trunk and gates at their registers
-------------------------------------------

With the output gates free, 13e built the designed trunk of the plan again
(CLOCK_TRUNK = free) on 13a's placement with 13b's gate cells. It came out at
455.4 ps at the tree against 417.0 ps for the builder's own tree with the
same cells, and was stopped there. 13f moved 93 bank gates 5,269 um in all to
the middle of their registers before the tree, which put the tree 3.6 ps
later than 13d's, and was stopped there too.

Skew
----

On 13g the earliest clk_core registers are a few groups behind strong
copies, 293.5 ps for lane 0's third event copy, while most arrive between
320 and 350 ps. The routed ECO now reads clk_core's arrivals on its
extracted wires, and every leaf driver whose registers all arrive more than
47 ps before the latest sink, and none within 12 ps of it, takes the LVT cell
of the same size and footprint (flow/clock_skew.tcl). That needs no new
wire. On 13i the first round swapped 14 drivers and the second one, and the
spread fell from 54.7 to 47.0 ps at the ECO's extraction. The own check reads
47.1 ps with the latest sink unchanged at 348.3 ps.

In shift, 13i reached 350.2 ps, 1.9 ps after func, because the core
controller's scan gate kept the ICGx1 cell while repair had sized the fast
gate to ICGx2. The routed ECO now gives the scan gate the fast gate's cell,
and 13j reads 348.9 ps in shift.

Controller chains
-----------------

The builder balances each controller's own flops, which the port clocks
directly, through a chain of buffers from the port. On 13a the link chain
had 14 BUFx24 cells of about 21.5 ps each and brought the link
controller's seven flops to 333.4 ps, against 291.4 ps for the latest
other clk_link register, which set clk_link's skew at 55.3 ps. The chain
keeps its cells' delay while the tree below the controller routes faster
than the builder's estimate. The routed ECO now reads each clock's arrivals
on the extracted wires and takes buffers out of the top of each chain while
that narrows the spread. On 13j it took one of 12 out of the link chain and
one of 7 out of the ring chain and none out of clk_core's, whose controller
flops sit inside the tree's range:

::

  Clock chain: clk_link, 12 buffers to 7 sinks at 310.1 to 310.5 ps, 566 other sinks
    at 270.4 to 294.0 ps, spread 40.1 ps; 1 buffers out, spread 23.6 ps expected
  Clock chain: clk_ring, 7 buffers to 3 sinks at 196.8 to 197.6 ps, 93 other sinks
    at 177.3 to 185.0 ps, spread 20.4 ps; 1 buffers out, spread 10.5 ps expected

The own check reads clk_link's skew at 23.7 ps and clk_ring's at 9.8 ps on
13j, against 40.2 and 20.5 ps on 13i.

Hold and leakage
----------------

The hold aim of the routed ECO rose from 8 to 10 ps, to cover the 9.8 ps by
which the sign-off extraction read release 1.3's worst egress end below the
flow's (runs/parasitics_1.rst). 13j carries 9,618 hold buffers, under the
limit of 10,000. A leakage recovery on 13j's routed database, which gave an
SLVT cell the LVT cell of its footprint on paths with more than 40 ps of
setup to spare, changed only 202 of 11,878 SLVT cells and was not kept.

Second placement
----------------

13h is the die that the floorplan script sizes one row taller and 0.54 um
wider, through the whole flow with 13g's settings. Its tree came out 4.2 ps
after 13g's in the flow's routed report and at 352.2 ps in the own check,
against 439.1 ps at global route for the same die on release 1.3 (run 11f),
29 ps after that release's pinned outline. The gate copies sized by load
make the tree's depth follow the registers rather than the gates' places.
13h ran without the leaf Vt balance, so its skew of 55.8 ps is 13g's kind.
13k repeats it with the flow of release 2.0 (commit 8cc3e19 with the die
height changed): 352.2 ps and 49.6 ps in func and capture, 350.5 ps and
49.6 ps in shift, 25.2 ps on clk_link and 9.5 ps on clk_ring, and +12.3
ps of setup in the flow's routed report against +22.1 ps on 13j.

Not run: sign-off on any trial, the own checks other than the clock tree
on 13a, 13g, 13h, 13i, 13j and 13k, the floorplan and hold buffer checks on 13j,
and 13b to 13f beyond the flow's reports.
