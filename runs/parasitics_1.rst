Flow and sign-off extraction on release 1.3, and the ECO's timing session
==========================================================================

Run 11, the layout of release 1.3, passed sign-off (signoff-9) with its
worst hold at FF on ``u_egress.l7_data[184]`` into
``u_egress.g_out[5].data_q[24]`` at +1.3 ps. The routed ECO had ended its
last repair round at +8.0 ps of hold on the flow's own extraction (its log,
round 3). We timed the final database of run 11 with the layout tool, four
threads, and changed one input at a time to find what makes the difference:
the parasitics, the libraries, the constraints, one or both corners in the
session, and the timer. Run parasitics-1 is this set of sessions. Nothing in
the flow was changed.

Cause
-----

The difference is the extraction alone. On the egress end the flow's
two-corner session with the flow's constraints reads +11.08 ps on the flow's
extraction and +1.26 ps on the sign-off command's. A session with the FF
corner alone and ``constraints/func.sdc`` gives the same two figures, and so
does the sign-off run's own library list (it adds the RVT cells and edits
the clock gates' arcs in the sequential libraries). Both sets of constraints
source the same derates, 5% and 10% on the macros. The sign-off report reads
+1.33 ps, so the timer accounts for 0.07 ps. The flow's written constraints
name the SS library for the port drivers, so they load only in a session
that holds SS.

=============================================== ============ ============
Hold of ``g_out[5].data_q[24]`` at FF           Flow         Sign-off
                                                extraction   extraction
=============================================== ============ ============
flow's session (SS and FF, flow constraints)    +11.08       +1.26
one corner (FF, func constraints)               +11.08       +1.26
the same with the sign-off run's libraries      -            +1.26
routed ECO's set-up, func                       +11.08       -
routed ECO's set-up, shift                      +8.25        -
sign-off report (signoff-9)                     -            +1.33
=============================================== ============ ============

Stage by stage, the sign-off extraction moves the launch clock 4.0 ps later
(210.6 to 214.6 ps at the clock pin), the data 2.2 ps faster (61.8 to 59.6
ps), the capture clock 11.8 ps later (262.9 to 274.7 ps) and the pessimism
removal 0.2 ps up. The capture clock takes most of it in one wire, from the
root buffer of the ``g_out[5]`` gate's tree to its only leaf buffer::

  flow extraction
             85.3475   28.1549  231.0959 ^ clkbuf_leaf_0__021918_/A (BUFx12_ASAP7_75t_SL)
                                 11.0767   slack (MET)
  sign-off extraction
            105.2866   34.8325  241.9100 ^ clkbuf_leaf_0__021918_/A (BUFx12_ASAP7_75t_SL)
                                  1.2559   slack (MET)

We read the flow's SPEF and then, for the nets of one part of each path, the
sign-off's sections over it, which the layout tool's ``read_spef`` allows
since it keeps what a file lacks. With all the path's nets replaced the end
reads +1.26 ps, the same as the whole sign-off SPEF. For the five worst ends
of signoff-9, in ps:

==================== ======== ======== ======== ======== ======= ====== ======
End (D pin)          Flow     Sign-off Sign-off Capture  Data    Shared Launch
                     extr.    extr.    report   branch   nets    clock  branch
==================== ======== ======== ======== ======== ======= ====== ======
g_out[5].data_q[24]  +11.08   +1.26    +1.33    -8.12    -2.14   -0.73  +1.16
g_out[5].data_q[16]  +11.53   +2.38    +2.32    -8.08    -1.16   -0.73  +0.82
g_out[5].data_q[21]  +12.10   +3.42    +3.39    -8.08    -0.86   -0.73  +0.99
g_out[7].data_q[10]  +12.03   +3.91    +3.88    -5.84    -2.52   -0.73  +0.97
g_out[7].data_q[4]   +11.45   +4.54    +4.50    -5.83    -1.42   -0.73  +1.07
==================== ======== ======== ======== ======== ======= ====== ======

The shared clock ends with the net where launch and capture part. On
``data_q[24]`` the net ``clknet_0__021918_`` alone is -7.73 ps. It is 170 um
of M6 and M7 with one load, and its Elmore delay to the leaf buffer is 32.9
ps in the flow's SPEF and 41.9 ps in the sign-off's. The ground capacitance
is close in both (13.1 against 12.7 fF), and so is its part of that delay.
The coupling capacitance, which the timer takes to ground, is 14.5 against
16.7 fF. The sign-off extraction joins the wire into resistors of up to 869
ohm and hangs the couplings at their far nodes, so their centroid lies at
73% of the resistance to the leaf buffer, against 56% in the flow's sections
of about 50 ohm. The couplings' part of the Elmore delay goes from 18.5 to
28.1 ps. The two long single-load nets of ``g_out[7]``'s tree gain 22 and
25% of Elmore delay in the same way. The data nets of ``data_q[24]`` go the
other way, with 14 to 26% less capacitance in the sign-off SPEF.

Over the design the sign-off SPEF holds 5.4% less capacitance (224.2 against
236.9 pF, median net 0.87 of the flow's), 59% of it coupling against 43%,
and 1.4% more resistance. Timed in the same session on either SPEF, the hold
ends in func at FF move by a median of -0.8 ps, from -3.5 to +0.8 ps between
the 5th and 95th percentile, with extremes of -12.0 ps
(``u_egress.g_l6[0].slot_q[66]``) and +24.6 ps. The worst hold on the flow's
extraction is +9.17 ps at an SRAM write-data pin, 7.9 ps above the worst on
the sign-off's. The ECO's last round and signoff-9 were 6.7 ps apart.

Extraction set-up
-----------------

================== ============================== ============================== =============
Setting            Flow                           Sign-off                       Flow set like
                                                                                 sign-off (ps)
================== ============================== ============================== =============
extractor          the layout tool's own          OpenROAD, on the layout read   -
                                                  from the final DEF
rules file         platform's ``rcx_patterns``    the same                       0
model index        0, the file's only model       0, and one SPEF for SS, TT     0
                                                  and FF (the same bytes)
via resistance     vias at 17.1 and 8.1 ohm in    cut layers set to 17.2 (V1 to  0.00
                   the SPEF                       V3), 11.8, 8.2 and 6.3 ohm
coupling threshold the tool's default             0.1 fF                         0.00
resistor size      about 50 ohm                   joined, up to 869 ohm          +0.13 (1,000
                                                                                 ohm limit)
================== ============================== ============================== =============

Resistance from the LEF gave +0.02 ps, a context of one layer -0.64 ps and
the layout tool's three older extraction engines -2.09 ps (+8.99 ps on the
end). None of its settings brings the flow within 2 ps of sign-off, so the
gap is stated here and not fixed in the flow. The routed ECO's repair
extracts inside the layout tool and cannot read another SPEF, so it keeps
seeing the flow's figures.

ECO timing session
------------------

``scripts/eco_timing.tcl`` times a database on the sign-off command's
extraction, one corner a session. It is run with the layout tool and takes
its inputs from the environment.

================= ===========================================================
Variable          Meaning
================= ===========================================================
``TIMING_DB``     routed database (.odb)
``TIMING_CORNER`` SS, TT or FF
``TIMING_LIBS``   that corner's LVT and SLVT cell libraries and the three
                  macro views, as the own layout checks list them
``TIMING_SPEF``   the sign-off extraction of the same layout
``TIMING_SDC``    ``constraints/func.sdc``, ``capture.sdc`` or ``shift.sdc``
``TIMING_PATHS``  endpoints or through pins, one a line (``*`` allowed);
                  empty gives the ten worst ends of each check
``TIMING_OUT``    report: name, check, slack in ps, startpoint, endpoint, and
                  the design's worst setup and hold
================= ===========================================================

The SPEF is read before the constraints, because the port budgets choose
their reference register from the clock arrivals. Read after them, paths
from the inputs moved by up to 14 ps in func at FF (``nak_data[75]`` into
``u_replay.pin_data[75]``). The session stops when a
driver with a load has no parasitics, when a library is of another corner,
and when a listed name is not in the design. Each of these stopped a run on
a bad input, and so did a missing SPEF and an unset variable.

The two timers differ in two ways on the same parasitics. The layout tool
times an output budget's reference register as a capture clock, with
pessimism removal, while the sign-off timer takes its arrival on the data
side. Read that way, the 565 output ends came out 4.8 to 26.2 ps lower at
FF. The session holds these budgets back while the constraints are read and
sets them against the ideal edge less the register's arrival, which leaves
the outputs within -0.7 and +1.3 ps of sign-off. The second is not mended.
About 1,800 hold ends at FF and 1,900 at SS read 2 ps or more lower than
sign-off, up to 11.3 and 23.0 ps, as do about 1,400 and 1,800 setup ends. No
end reads more than 1.3 ps higher. The ends that we traced run through
AND-OR and OR-AND cells with several arcs between the same pins. On
``u_replay.head[0]`` the AO32x1 stage from B1 takes 9.66 ps in the layout
tool's path and 12.10 ps in sign-off's, while both tools' delay reports list
the same seven B1 fall arcs, the least at 12.73 ps before the 5% early
derate. We did not find how the layout tool arrives at its figure. Of the
512 egress output register D pins, 19 read 2 to 6.5 ps lower at FF, and the
57 with less than 10 ps in sign-off agree within 1.8 ps.

Agreement on release 1.3
------------------------

Sessions on run 11's final database with signoff-9's SS and FF SPEFs, four
threads, against the sign-off reports. Times are wall clock with the egress
list and with the worst ends (about 1 GB each).

======= ====== ========= ========= ========= ========= ============== =========
Mode    Corner Setup     Setup     Hold      Hold      Egress ends,   Time (s)
               sign-off  session   sign-off  session   largest hold
                                                       difference
======= ====== ========= ========= ========= ========= ============== =========
func    SS     +22.05    +20.95    +19.72    +19.62    -6.46          10.0/11.5
func    FF     +143.28   +143.07   +1.33     +1.26     -0.08          11.1/12.5
capture SS     +22.05    +20.95    +19.72    +19.62    -6.46          11.9/11.2
capture FF     +143.28   +143.07   +1.33     +1.26     -0.08          11.5/12.1
shift   SS     +181.07   +181.15   +19.72    +19.62    -6.46          7.9/6.4
shift   FF     +393.03   +393.08   +1.33     +1.26     -0.08          7.2/5.6
======= ====== ========= ========= ========= ========= ============== =========

Slacks are in ps. The 34 egress ends are ``g_out[5].data_q[*]`` and
``g_out[7].data_q[10]`` and ``[4]``. At FF, where hold is judged, their worst
five read +1.26, +2.38, +3.42, +3.91 and +4.54 ps against +1.33, +2.32,
+3.39, +3.88 and +4.50 ps in sign-off. At SS ``g_out[5].data_q[17]`` takes a
path from ``u_egress.g_entry[2]`` through an OA332x1, +50.86 ps against
sign-off's +57.32 ps from ``l7_data[177]``.

The worst setup at SS, ``out_ready`` into ``u_egress.credit_count[2]``, has
the same stages in both reports and differs only in the reference register
of the port budget. The sign-off's port-budget procedures, which the
constraints source, take another branch in the layout tool and choose
``u_egress.g_entry[0].data_q[195]``, whose clock arrives 1.1 ps after that
of sign-off's ``gen_lane[1].u_lane.l4_hop_ok[97]``. Every port path at SS
carries up to 1.3 ps from this choice.

Not run
-------

- The session on a database of release 1.4. There is none yet, and its SPEF
  must come from the sign-off command's extraction of that layout, since the
  session cannot tell a SPEF of another layout whose nets all match.
- The TT corner in capture and shift. Func at TT read +106.01 and +14.76 ps
  against +105.95 and +14.81 ps.
- Any change to the flow's extraction or to the routed ECO, and a sign-off
  run. The ECO's repair still sees the flow's extraction, which on run 11
  left the ``g_out[5]`` ends about 10 ps above what sign-off reads.
- The rule behind the difference on AND-OR and OR-AND cells, which stays
  open.
