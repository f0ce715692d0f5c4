Clock insertion delay
=====================

Run 7, the flow at commit 580d345 at eight threads. It shares synthesis,
floorplan and placement with run 6 and changes only the clock tree builder's
cells and leaf slew.

Cause
-----

The own clock-tree check on run 6 read 408.3 ps of clk_core insertion at SS
from the pin, against 380 ps, at the skid registers of the beat FIFO. Their
clock passed the port buffer, the controller's gate and OR (103 ps), seven
buffers of the main tree, the skid register gate and three more buffers. The
tree builder aimed its leaves at the 32.6 ps slew that it took from the
libraries (message LPN-0154), which gave 1,131 leaf buffers and paths of 10
to 16 levels, and the leaves were LVT while the root and trunk were SLVT.

Fix
---

Every level of the tree now takes SLVT buffers, and the leaves aim at 45 ps
of slew on the register clock pins (``-max_slew 45``, a builder option that
tools/tools.mk passes). The looser leaf slew lets a leaf drive more pins, so
the longest branches lose a level. No clock slew limit applies in the
constraints, and the libraries' own limits are far above 60 ps.

Settings tried
--------------

Each from the placement of run 6 at four threads, read at the tree stage:
the builder's own latency and skew before repair, and the stage report's
insertion and skew, which include the port's driving cell (about 20 ps) and
estimated wires.

==================== ========= ============== ========= ============ =========
Leaves               Leaf aim  Builder (ps)   Leaf      Report (ps)  Skew
                                              buffers                 report
==================== ========= ============== ========= ============ =========
LVT (run 6)          32.6 ps   378.1 - 420.7  1,131     441.8        44.8
LVT                  45 ps     352.3 - 396.3  811       432.0        62.0
SLVT                 32.6 ps   363.0 - 407.7  1,076     428.0        46.9
SLVT (run 7)         45 ps     344.6 - 389.5  850       409.0        47.2
SLVT                 52 ps     325.0 - 379.2  -         399.0        57.7
SLVT                 60 ps     344.9 - 389.6  -         413.2        51.0
==================== ========= ============== ========= ============ =========

The LVT leaves at 45 ps reached 69.9 ps of skew after routing, and 52 ps
left too little of the 60 ps skew limit, so run 7 takes SLVT at 45 ps.

A die grown by the measured cell growth (448.2 x 224.1 um) was tried with the
same tree settings, for the utilization item. Its first route left six
violations at the lowest pins of the east replay macro, whose pin edge lay
0.95 um west of an M5 strap pair. With the macros moved clear of the straps
it routed clean, but the tree builder copied the replay input register's gate
into 25 LVT gates that each drove five or six registers unbuffered (64 ps),
and insertion rose to 404.9 ps in the flow's report with 74.0 ps of skew. The
die was left as it is.

Results
-------

============================== ============= =============
Figure                         run 6         run 7
============================== ============= =============
clk_core insertion, SS         408.3 ps      365.3 ps
scan_clk insertion, SS, shift  412.3 ps      370.4 ps
clk_core skew, SS              55.4 ps       54.4 ps
clk_core insertion, FF         280.4 ps      252.9 ps
latest clk_core register       beat FIFO     replay input
                               skid          register
setup after the ECO            +14.9 ps      +15.9 ps
hold after the ECO             +7.3 ps       +6.7 ps
global-route overflow          4 tracks      1 track
cells after the ECO            92,210        92,339
SLVT share after the ECO       15.5%         13.9%
============================== ============= =============

Insertion and skew come from the own clock-tree check (``make
own-checks``) on each run's layout. Setup, hold, overflow, cells and the SLVT
share are the flow's own reports on its extraction. The settings above ran
at four threads; run 7 at eight threads gave the same stage figures as the
run at four threads with its settings.
