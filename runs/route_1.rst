First routing
=============

The first detailed route stopped after five rounds with 462 violations, about
370 of them at the pin edge of the replay queue macro ``u_replay.u_queue_low``
and about 80 at the foot of the spine in the south band.

The spine foot was placement density: 75 to 83% against the 60% target, mostly
wide AO331 and AO33 cells. A 50% density cap over the spine's width in the
south band cleared it.

At the replay macro the cause was the macro's view. Its M4 supply stripes start
0.048 um from the pin edge, and placed unmirrored on the 0.432 um step its pin
column sits exactly on an M5 track. The router then dropped vias onto the pins,
whose M4 ends reached the stripe. The mirrored replay macros have their pin
column off the M5 grid and routed clean. ``u_queue_low`` now stands four sites
(half an M5 pitch) further east.

======================== ===================== =======================
Figure                   before                after
======================== ===================== =======================
router violations        462 after 5 rounds    3 after 9 rounds
global-route overflow    4 tracks              11 tracks
setup at SS              -                     +76.4 ps, 0 failing
hold at FF               -                     -25.6 ps, 770 failing
GDS                      none                  written
======================== ===================== =======================

The three remaining violations are on one net at about (424.5, 13.7) um, where
its M4 wire runs over the first VSS stripe inside the macro's pin edge. Hold
was -3.2 ps at global routing and -25.6 ps after routing, and clk_core skew rose
from 54 to 126 ps at the same step; neither was looked into. No parasitics were
extracted for these figures, and no sign-off run has read this layout.

The same figures came out of a run from a clean clone of commit 0aa09db
(place-3, cts-3, grt-3, route-3), so the flow repeats at eight threads.
