Release 2.1 layout: scan_clk skew in shift
==========================================

Run 14 met every sign-off check but missed one requirement of the own
clock-tree check: in shift at SS the skew on scan_clk was 69.8 ps against the
60 ps limit and the plan's 50 ps aim (runs/signoff_12.rst). This record
gives the cause, the change to the routed ECO (flow/eco.tcl, Link scan
delay), its trials on run 14's routed database, and run 15, the release
layout built with it (runs/signoff_13.rst).

Cause
-----

In shift every domain runs on scan_clk, which enters each tree through its
controller's scan gate and OR, so one skew limit holds across the core,
link and ring trees. A timing session on run 14's final database, with the
shift mode's constraints and the SS views, gave these arrivals at the sinks
(from the clock source, so each figure holds the port's own 17.4 ps):

============================ ================= ====================================
Sinks                        Shift, SS         Earliest
============================ ================= ====================================
beat FIFO write clocks (8)   291.8 to 301.2 ps bank 3
other clk_link sinks         303.6 to 324.1 ps ``scan_lockup_1``, then the link
                                               reset synchronizer
clk_core and clk_ring sinks  314.9 to 361.7 ps a replay prefetch register; latest
                                               ``u_beat_fifo.skid2_data[330]``
============================ ================= ====================================

The link tree is the shallowest of the three: its func insertion is 260.5 ps
on average at SS against 320.5 ps for clk_core, and scan_clk reaches the
link sinks only 37 ps later than clk_link does. Its FIFO write clocks, the
earliest link sinks, therefore came 69.8 ps before the latest core register. In func and capture
each clock's own skew is all that counts (clk_link 32.3 ps).

Two fixes were weighed on these figures. Delaying the FIFO write clocks'
branch by 10 to 20 ps would have left the link registers at 303.6 ps, 58 ps
before the latest core sink: under the limit, over the aim, and with the
write clocks also later in func, where their hold window matters. Delaying
the whole link tree in shift only, between the link scan gate and its OR,
which no functional clock passes, moves all 573 link sinks together and
leaves func and capture as they were. The second was taken.

Change
------

The routed ECO, after the port nets and the core scan gate are routed,
extracts the wires, reads scan_clk's arrivals at SS with the shift mode's
own constraints (a slow scene of that mode, which the repair then times as
well), and puts BUFx2 SLVT buffers one at a time between the link scan gate
and the OR's input B until the earliest link sink is within 44 ps of the
latest other sink: the plan's 50 ps aim less 6 ps for the difference between
the ECO's extraction and sign-off's. A buffer that would take the latest
link sink past the latest other sink is not put in. The buffers are legalized
beside the OR and routed in an incremental round of their own. In a timing
session on run 14's final database, each BUFx2 SLVT added 12.7 to 15.4 ps
at SS and each BUFx2 LVT 16.5 to 18.4 ps.

Trials
------

Both trials ran the new ECO on run 14's routed database, which the flow had
reproduced to the last digit: 15a at eight threads, 15b at four.

===== ============================================== ======== ====== ========= ============ ==============
Trial Change                                         Setup    Hold   Hold      scan_clk     scan_clk
                                                     (ps)     (ps)   buffers   skew, shift  skew, shift
                                                                     (ECO,     SS (ps)      FF (ps)
                                                                     round 1)
===== ============================================== ======== ====== ========= ============ ==============
14d   run 14's ECO; skews of run 14, the same layout +11.2    +10.1  1,090     69.8         57.1
15a   link scan delay: 2 buffers                     +11.2    +10.2  1,572     46.6         41.3
15b   15a's slow shift scene with no buffer allowed  n/r      n/r    1,091     n/r          n/r
===== ============================================== ======== ====== ========= ============ ==============

Setup and hold are the flow's after the routed ECO; the skews are the own
clock-tree check's, from the pin. n/r: not read. On 15a the ECO measured the
link sinks at 291.8 to 324.0 ps and the others at 314.2 to 361.7 ps, took two
buffers and expected 47.5 ps; the check then gave 46.6 ps at SS and 41.3 ps
at FF, 66 of 66 items. The sign-off command's slack and electrical groups on
15a (``--only slack,electrical -j 6``) passed with setup +6.4 ps and hold
+8.8 ps, run 14's figures.

The hold buffers of the ECO's first round rose from 1,090 to 1,572. Trial
15b, the same ECO with the slow shift scene but no buffer allowed, put in
1,091, so the rise comes from the delay itself and not from the added scene.
A timing session on run 14's final database with the two buffers put in
found, in shift at FF, 407 endpoints within the ECO's 10 ps hold margin:
398 link port registers fed from ``in_*``, whose shift budget counts from
scan_clk's mean arrival (constraints/ports_scan.tcl) while their clock now
comes about 17 ps later, and 9 link synchronizer inputs fed from the core
side, down to -7.1 ps, which are ordinary paths in shift. The own hold-buffer
check counts 6,773 on 15a against 6,294 on run 14 (limit 10,000).

Run 15
------

Run 15 is release 2.1 from a clean checkout of commit 814bdf5, which holds
the change; its flow reproduced 15a's routed report to the last digit, apart
from the report's own time, and its own clock-tree check gave 15a's items
to the last digit. The whole sign-off run ends in SIGNOFF PASS with setup
+6.4 ps and hold +8.8 ps, and 114.25 mW on the workload against 114.21 mW on
run 14 (runs/signoff_13.rst).

============================ ============ ============
Figure                       run 14       run 15
============================ ============ ============
scan_clk skew, shift, SS     69.8 ps      46.6 ps
scan_clk skew, shift, FF     57.1 ps      41.3 ps
scan_clk insertion, shift    344.2 ps     344.2 ps
clk_core skew, func          46.9 ps      46.6 ps
clk_link skew, func          32.3 ps      32.7 ps
hold buffers (own check)     6,294        6,773
placed cells                 79,218       79,699
utilization                  62.96%       63.00%
SLVT share                   18.14%       18.03%
power on the workload, TT    114.21 mW    114.25 mW
============================ ============ ============
