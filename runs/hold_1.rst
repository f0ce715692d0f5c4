Hold buffers of run 10 and hold repair of missed ends only
==========================================================

Run 10 carries 13,348 hold buffers against the goal of at most 10,000. We
counted them by stage and by class, timed every chain against the hold
checks of each sign-off mode, and found which step asked for the buffers
that no mode needs. Run hold-1 repeats run 10 from its placement with hold
repair limited to the ends that miss the margin.

Census
------

``make hold-census`` walks each chain of hold buffers from its head to its
loads, as the earlier records did, and classes it by its driver and loads.
It reads each saved stage from the tree on (``build/reports/hold_census``).
Compared with the scratch count behind runs 7 to 9, six buffers on three
chains that start at a far-input port buffer move from "ending in logic" to
the ports class.

==================================== ======== ======== ======== ========
Class                                After    After    After    Run 10
                                     tree     global   detailed routed
                                              route    route    ECO
==================================== ======== ======== ======== ========
scan Q to SI                         861      1,388    1,388    1,585
short functional paths, flop to flop 3,258    5,111    5,111    5,997
functional paths ending in logic     671      727      727      791
SRAM data, mask and address pins     1,229    1,435    1,435    1,501
link and ring inputs                 2,494    3,018    3,018    3,474
total                                8,513    11,679   11,679   13,348
==================================== ======== ======== ======== ========

The tree stage inserted 8,513, global route 3,166, detailed routing none
and the routed ECO 1,669. Twenty-seven of the tree's buffers were removed
later.

Need by mode
------------

``make hold-need`` loads the routed database with the FF parasitics of the
sign-off run and each mode's own constraints, one mode a session at FF. A
chain's removal is estimated at each of its last buffers as the hold slack
there less the earliest delay from the head's input to that output, and the
chain is needed by a mode when the worst estimate is under 0 ps. The
sessions read the same worst hold slack as sign-off in func (8.7 ps). In
shift they read 6.3 ps against sign-off's 7.4 ps at ``in_data[204]``.

==================================== ======== ======== ======== ======== ========
Class                                func     capture  shift    none     total
==================================== ======== ======== ======== ======== ========
scan Q to SI                         721      721      721      864      1,585
short functional paths, flop to flop 2,634    2,634    2,763    3,234    5,997
functional paths ending in logic     197      197      197      594      791
SRAM data, mask and address pins     1,153    1,153    1,153    348      1,501
link and ring inputs                 3,396    3,396    3,403    71       3,474
total                                8,101    8,101    8,237    5,111    13,348
==================================== ======== ======== ======== ======== ========

Every chain that func needs is also needed by capture and shift. Shift alone
needs 136 more. The paths that we traced among these run from the ring
node's request fields to the D pins of ``u_csr.cmd_addr``, a crossing in
func whose two ends share scan_clk in shift. With a 3 ps margin the chains
needed by no mode fall to 4,486.

Most needed chains are also longer than their worst path asks. Taking each
buffer of a chain at the chain's mean delay a buffer, about 4,100 of the
8,237 buffers on needed chains could go with the slack left at or above 0
ps (about 4,000 at 3 ps).

By the stage that inserted them, the buffers that no mode needs are 2,170
of the tree stage's 8,486 survivors, 1,965 of global route's 3,193 and 976
of the ECO's 1,669.

What asked for them
-------------------

We timed the routed layout again the way the flow does, in one session with
both corners, ``constraints/flow.sdc`` (test_mode and scan_en free) and the
flow's own extraction, and as the ECO does, with the shift mode's scene at
the fast corner and its late clock derate of 7%. The chains that no sign-off
mode needs then fall in these groups:

============================================== ======== ======== ======== ========
Estimate in the flow's own view                Tree     Global   ECO      All
                                                        route
============================================== ======== ======== ======== ========
under 0 ps in func (flow.sdc)                  3        0        2        5
0 to 3 ps in func (flow.sdc)                   246      93       36       375
under 0 ps in the ECO's shift scene            2        0        8        10
0 to 3 ps in the ECO's shift scene             333      121      87       541
3 ps or more in every view                     1,586    1,751    843      4,180
============================================== ======== ======== ======== ========

So the flow's own view of the routed layout asks for about 930 of the 5,111,
all but 15 through the 3 ps margins (``HOLD_SLACK_MARGIN`` and
``ECO_HOLD_MARGIN``). The free test_mode and scan_en of ``flow.sdc`` add
paths that only that view times, but they account for 5 buffers at most.

The trap of mixed corner latencies does not apply here. ``flow.sdc`` has no
generated clock, and a session at FF alone with the same constraints and
extraction reads the same worst hold slack (9.37 ps) as the session with
both corners. Its chain estimates differ by -1.7 to +7.0 ps, and 149 chains
read more than 0.5 ps lower with both corners.

The other 4,180 buffers come from the repair itself. The layout tool's hold
repair pads ends that already meet the margin, as its documentation states,
and stops that only with a margin under 0 or the option that repairs missed
ends alone. The repair tables of run 10 show it:

=============== ============================ ================ ==============
Stage           Ends under the 3 ps margin   WNS, TNS (ps)    Hold buffers
=============== ============================ ================ ==============
tree            2,266                        -65.8, -31,411   8,479
global route    76                           -7.6, -20.6      3,228
routed ECO      51                           -29.9, -519.0    1,669
=============== ============================ ================ ==============

At global route the repair held its WNS at -3.67 ps on one SRAM data pin
for 33 passes while the buffer count went from 521 to 3,227. Some of the
tree stage's buffers also met estimated wires that routing later made
faster, which no margin setting would save.

A sample from global route: the chain of ``hold33532``, ``hold33533``,
``hold34287`` and ``hold35627`` (44 ps) sits between
``gen_lane[3].u_lane.l2_data[112]`` and ``wd_in[112]`` of its route table
macro. The flow's view of the routed layout reads 56.0 ps of hold slack
there in func at the fast corner, and sign-off needs none of the chain.

The request fields of the ring node
-----------------------------------

In the sign-off SS setup report the paths from ``u_ring_node.req_addr[*]``
(clk_ring) to ``u_csr.cmd_addr[*]`` carry two to five hold buffers. The
seven buffers on the two paths that we traced were all inserted by the
routed ECO. Its shift scene times these paths because every domain runs on
scan_clk in shift and ``constraints/shift.sdc`` has no crossing exceptions.
In func the same buffers sit on a clk_ring path to
``u_ring_node.ring_out_data[29]`` (through ``_095085_``) that has 108 ps of
slack. From the flow's view of the routed layout:

::

  Startpoint: u_ring_node.req_addr[5]$_DFF_P_ (clocked by scan_clk)
  Endpoint: u_csr.cmd_addr[5]$_DFF_P_ (clocked by scan_clk)
  Mode: shift
  Corner: shift_fast
   204.08  204.08   clock network delay (propagated)
    31.12  235.20 ^ u_ring_node.req_addr[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    15.43  250.63 ^ hold37872/Y (BUFx4_ASAP7_75t_L)
    13.50  264.13 ^ hold37873/Y (BUFx4_ASAP7_75t_L)
     9.63  273.76 ^ hold38444/Y (BUFx2_ASAP7_75t_L)
     9.19  282.96 ^ hold39242/Y (BUFx2_ASAP7_75t_L)
    21.19  304.14 v _065417_/Y (INVxp33_ASAP7_75t_L)
     0.74  304.89 v u_csr.cmd_addr[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   258.57  258.57   clock network delay (propagated)
   268.91   data required time
    35.98   slack (MET)

Sign-off's shift mode reads 36.8 ps there. The chain's 49.4 ps of delay is
about four times the 12.3 ps that the path needs. On ``req_addr[2]`` the
first chain (``hold37892``, ``hold37893``) has 12.1 ps to spare in shift
even without its buffers. So shift needs one or two of these buffers on
each path, and the rest is the ECO's padding.

Run hold-1: missed ends only
----------------------------

The repair in the tree stage, at global route and in the routed ECO now
repairs only the ends under the margin. The margins stay at 3 ps.
``tools/repair_hook.tcl`` adds the option to the flow's repair steps, and
``tools/eco_repair.tcl`` passes it to the ECO's hold repair. Run hold-1
takes run 10's placement, which the flow rebuilt identically, and runs
``make eco`` at three threads.

The ECO's far-input buffers then also reached ``scan_in[7]``, whose load is
the scan stitch's own buffer. That buffer is kept as it is, and the ECO
stopped on it (ODB-0370). ``flow/port_buffers.tcl`` now leaves such a port
alone.

==================================== ======== ========
Class                                Run 10   hold-1
==================================== ======== ========
scan Q to SI                         1,585    722
short functional paths, flop to flop 5,997    2,756
functional paths ending in logic     791      459
SRAM data, mask and address pins     1,501    1,175
link and ring inputs                 3,474    2,533
total                                13,348   7,645
==================================== ======== ========

The tree stage inserted 6,641 (8,479 on run 10), global route 685 for 364
ends under the margin (3,228), and the ECO 269 for 212 ends (1,669). Placed
cells fell from 76,807 to 71,154 in the flow's count.

``make hold-need`` on run hold-1, with the FF parasitics of its own
sign-off run, reads a worst hold slack of +2.3 ps in func, capture and
shift (run 10 read +8.7, +8.7 and +6.3 ps in the same sessions). The
flow's own extraction read +3.8 ps. Of the buffers that no mode needs, 481
come from the tree stage, 455 from global route and 122 from the ECO. The
first two stages repair on estimated wires, and two thirds of global
route's 685 new buffers were not needed once the layout was routed.

==================================== ======== ======== ======== ======== ========
Class                                func     capture  shift    none     total
==================================== ======== ======== ======== ======== ========
scan Q to SI                         437      437      437      285      722
short functional paths, flop to flop 2,205    2,205    2,284    472      2,756
functional paths ending in logic     226      226      226      233      459
SRAM data, mask and address pins     1,121    1,121    1,121    54       1,175
link and ring inputs                 2,518    2,518    2,519    14       2,533
total                                6,507    6,507    6,587    1,058    7,645
==================================== ======== ======== ======== ======== ========

The sign-off command's slack check alone (``signoff run --only slack``) on
hold-1 passes 54 of 54 items. Worst setup at SS is +15.7 ps (run 10: +17.4
ps) and worst hold at FF +2.2 ps in every mode (run 10: +7.4 ps), from
``gen_lane[0].u_lane.l2_data[94]`` into ``wd_in`` of a route table macro,
whose view is typical only. No other sign-off check was run on hold-1.

The flow's own check fails on hold-1 in two items. Global route leaves one
M2 gcell edge at (173.3, 38.2) um one track over its adjusted capacity
(with free tracks left), where run 10 had none. Detailed routing then
ends with no violation. The macro floorplan item fails because the
floorplan log of this build comes from a floorplan run that we stopped. The
floorplan and placement in use are run 10's, which the flow had rebuilt
identically before (same database hashes in the stage logs).

Further savings
---------------

- A hold exception on the D pins in shift would save the 136 buffers that
  shift alone needs. It lies inside scan_clk, so it needs a testbench
  assertion that scan_clk never rises while scan_en is low with test_mode
  high. The testbench is locked, so we did not add it.
- A hold margin of 0 ps in the ECO would save part of the 541 buffers that
  only the shift scene's 0 to 3 ps window asks for on run 10. Sign-off
  read hold at FF up to 2.8 ps lower than the flow's extraction on run 10
  (6.3 against 9.2 ps in shift), and hold-1 already ends at +2.2 ps, so we
  kept the margin.
- Hold repair at global route could be left to the routed ECO, which
  repairs on extracted wires. On hold-1 that would save up to the 455
  buffers of global route that no mode needs, less what the ECO then adds.
  We did not try it.
