Designed clk_core trunk, trials T1 to T6
========================================

Six trials on run 10's placement (release 1.2, the flow of commit d8c8704),
each from the placed database through the clock tree stage, at five to eight
threads. T3 and T4 went on through global and detailed routing. The trunk is
the one of the plan (Designed trunk). flow/clock_trunk.tcl builds T4 with
``CLOCK_TRUNK = fixed`` and T5 with ``CLOCK_TRUNK = free``. The other trials
were earlier states of that script, described below.

========= ============================================================= =====================
Trial     Trunk                                                         clk_core at the tree
========= ============================================================= =====================
run 10    the builder's own tree                                        366.1 to 402.9 ps
T1        OR, two spine buffers, arms, 10 taps; the builder builds      no result, see below
          only the tap nets and the nets behind gates (``-clk_nets``)
T2        as T1, the builder builds from the clock with the trunk       345.8 to 475.7 ps
          buffers and nets fixed
T3        T2 with every bank gate of the RTL moved to the middle of     317.5 to 477.0 ps
          its registers (79 gates, 4,376 um in all)
T4        T3 with the OR driving the centre buffer directly and a       309.4 to 439.1 ps
          third spine tap at the arm height, 11 taps
T5        T4 with only the buffers fixed, the trunk nets left to the    384.3 to 424.7 ps
          builder
T6        T5 with two south taps under each tile, 15 taps               392.5 to 441.6 ps
========= ============================================================= =====================

The figures at the tree are the builder's own latencies at SS (CTS-0901),
with skews of 36.8 ps (run 10), 129.9 ps (T2), 159.5 ps (T3), 129.7 ps (T4),
40.4 ps (T5) and 49.2 ps (T6). The gate moves alone, on the builder's own
tree, gave 364.5 to 403.0 ps at the tree and 58.2 ps of skew after routing,
and were not kept.

T1 built each listed net as a tree of its own. No net was evened out against
another, the tap nets took 61 to 99 ps each, and the builder made no copies
of the bank gates, so a gate at the south edge drove registers in the lane
tiles. Latest arrivals at SS under the func constraints reached 655 ps at
the placement.

On the routed T3 and T4 (before the routed ECO), latest arrivals at SS under
the func constraints, derates included:

============ ========= ========= ======== =========
Layout       min       max       mean     skew
============ ========= ========= ======== =========
run 10       343.2     386.4     364.8    43.2
T3           297.6     476.2     402.7    178.5
T4           285.1     424.4     382.1    139.3
============ ========= ========= ======== =========

Run 10 is the final layout, read with the same script. The taps of T4 see
their input at 173.0 to 177.0 ps (spine) and 207.2 to 220.2 ps (arms), and
their latest sinks at 327.1 to 424.4 ps. The taps over the egress registers
(1,652 sinks, latest 424.4 ps) and the middle of the spine (6,126 sinks,
416.1 ps) set the latest arrival. Trunk stages on T3 (arrival at the input,
slew):

=================== ========= ======
Pin                 ps        slew
=================== ========= ======
OR input            32.8      15.6
OR output           58.8      27.3
trunk_core_0/A      66.3      34.2
trunk_core_1/A      101.6     25.7
trunk_core_west/A   147.1     58.2
tap_core_0/A        203.5     71.9
tap_core_0/Y        240.3     29.0
=================== ========= ======

The plan (Designed trunk) gives the budget and why the trunk missed it. The
release keeps the builder's tree. No trial went through the routed ECO or
the sign-off command, and the hold and setup effects of the trunk were not
read.
