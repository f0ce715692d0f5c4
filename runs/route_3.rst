Routed ECO and whole output clock gates
=======================================

Run 5 (place-5 to eco-5), the flow at commit 4d17d3d, eight threads, and
run 6 (eco-6), which changes only the ECO stage (commit a103007). The
figures of run 5 were repeated exactly by a second run of the same files in
another checkout at eight threads.

Why the flow's routed figures were optimistic
---------------------------------------------

The routed stage report ran the extraction but timed the design without it:
the layout tool keeps an extraction away from the timer until it is written
as SPEF and read back. The routed figures of route-3 and route-4 were
therefore timed on pin loads alone; the 1.2 fF on the ``out_ready`` input net
noted for route-4 was the pin capacitance of its buffer, where the wire adds
5.0 fF. The report now reads its extraction back as SPEF at both corners.
Timed that way, route-4 reads -25.5 ps of setup and -2.9 ps of hold, against
-33.4 ps and -4.1 ps (func) in the whole sign-off run on it. Loaded with the
sign-off run's own SPEF in the same session, the layout tool read -30.0 ps on
the worst ``out_ready`` path.

Output clock gates
------------------

The worst path of route-4 ran from ``out_ready`` through its input buffer, the
load gate and ten more buffers and inverters (211 ps at SS) to the enable of
one of 194 copies that the tree builder had made of the sixteen output clock
gates, each copy next to two or three output registers. The copies are clocked
about 85 ps before the mean register arrival that sets the port budget. The
sixteen gates are now ``dont_touch`` before the tree is built, so the enable
reaches sixteen pins.

ECO stage
---------

A new stage repairs setup and hold on the extracted wires of the routed and
filled database, routes the changes and writes ``5_route.odb``. Its margins
are 10 ps of setup and 5 ps of hold (ECO section of ``flow/config.mk``). It
times the flow's own constraints only, so hold in ``shift``, where every
domain runs on ``scan_clk``, is not repaired there.

Results
-------

All from the flow's own reports; routed figures on the flow's extraction.

============================ ============== ==============
Figure                       route-4        run 5
============================ ============== ==============
setup at placement           -23.7 ps       -23.7 ps
setup after the tree         -88.2 ps       -25.0 ps
setup at global route        -93.7 ps       -72.4 ps
global-route overflow        1 track        4 tracks
setup after routing          -25.5 ps [1]_  +14.9 ps
hold after routing           -2.9 ps [1]_   +0.6 ps
setup after the ECO          -              +14.9 ps
hold after the ECO           -              +5.5 ps
router violations            0              0 (ECO result)
cells after routing          88,152         87,353
cells after the ECO          -              92,054
utilization after the ECO    66.6 %         67.0 %
============================ ============== ==============

.. [1] route-4 timed again with its extraction, as described above; the flow
   had reported +29.4 ps and -29.2 ps without wires.

The ECO adds 4,701 hold buffers, all on ends that met hold by less than its
5 ps margin, since none missed hold before it. It makes no setup change.

Shift mode in the ECO (run 6)
-----------------------------

The sign-off run on route-5 (see its record) met setup and functional hold,
and missed hold in shift by 17.9 ps at FF on the register block's request
fields from the ring node: a crossing in the functional modes, a path on one
clock in shift. The ECO now times the shift mode's own constraints as a
second mode at the fast corner. The flow's extraction read that path's
capture clock 5.6 ps earlier than sign-off (268.2 against 273.8 ps), a gap
that a path between two clock trees does not recover from their common part,
so that mode's late clock derate is raised from 5 to 7% in the ECO. The flow
then reads -16.9 ps on the path before the repair, against sign-off's
-17.9 ps.

======================== ============== ==============
Figure                   eco-5          eco-6
======================== ============== ==============
setup (flow's view)      +14.9 ps       +14.9 ps
hold (flow's view)       +5.5 ps        +7.3 ps
hold in shift at FF      not timed      +5.0 ps at least
hold buffers added       4,701          4,857
cells                    92,054         92,210
utilization              67.0 %         67.0 %
router violations        0              0
======================== ============== ==============

Not done here: the clock tree's insertion at the beat FIFO skid registers
reads about 19 ps later than on route-4 in the layout tool (430.0 against
411.1 ps, clock port included, route-4 on the sign-off SPEF and run 5 on the
flow's extraction, so not like for like). The project's own clock tree
check measures it in the sign-off record.
