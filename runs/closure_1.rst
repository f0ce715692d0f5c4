Hold buffers, clock structure and outline
=========================================

Runs 8a to 8e, the flow from commit d8ec693 on, at eight threads (8c at six).
They take run 7's routed layout to the 63% outline with fewer hold buffers,
and run 8, the closing run, repeats run 8b's inputs from a clean checkout.

Hold buffers
------------

Run 7 carried 29,308 hold buffers, about a third of its 92,339 cells. Hold
repair after the tree stopped at its buffer limit (RSZ-0508) with 17,092,
global route added 7,294 and the routed ECO 4,922. We counted them from the
routed database by what the chain of buffers ends on, with a script that
walks each chain from its head to its loads:

==================================== ======== ======== ========
Class                                Run 7    Run 8a   Run 8b
==================================== ======== ======== ========
scan Q to SI                         18,476   1,497    1,883
short functional paths, flop to flop 5,033    5,309    8,601
functional paths ending in logic     845      762      1,476
SRAM data, mask and address pins     1,561    1,527    1,265
link and ring inputs                 3,393    3,338    2,762
lockup latches                       0        0        0
total                                29,308   12,433   15,987
==================================== ======== ======== ========

Scan hops made most of them. The chains are stitched by location before the
tree exists, and 12,155 of the 16,777 hops joined flops on different leaves.
Before the tree such a hop has 14 to 15 ps of hold slack at FF (clock to QN
about 25 ps, SI hold 2.7 ps, 8 ps uncertainty), so any leaf that clocked the
next flop more than about 10 ps later than the last, less the 5 ps margin,
needed buffers. flow/scan_reorder.tcl now orders each run of one domain leaf
by leaf right after the tree, keeping the ends of every run, and leaves 1,533
hops between leaves. The chain report is written again in the new order.

The margin went from 5 to 3 ps in every stage. On run 7 the flow's routed
hold and sign-off's differed by 0.4 ps (+6.7 against +6.3 ps at FF).

The functional paths between leaves and the link inputs remain. The link
inputs have a minimum input delay of 0 ps at the mean clock arrival of their
registers, so a register clocked later than the mean needs that much more
delay in front of it. The rest follow the skew of the tree between
neighbouring leaves, and their count moves with the tree from run to run.

Clock structure
---------------

Both controllers and the ring clock mux now stand in a fence under the clock
pins, and the buffer that the tree builder put on each port net is removed
after the tree, so that the port drives its controller directly. On run 7 the
controllers sat 50 um down the spine behind a BUFx24 of 33.5 ps.

=============================== ======== ======== ======== ========
Own clock-tree check at SS      Run 7    Run 8b   Run 8c   Run 8e
=============================== ======== ======== ======== ========
clk_core insertion, func        365.3    362.2    370.5    390.8
clk_core skew, func             54.4     48.3     56.7     59.0
clk_link skew, func             32.3     59.2     23.3     43.5
scan_clk insertion, shift       370.4    373.1    382.5    391.2
scan_clk skew, shift            54.4     53.6     64.5     59.0
=============================== ======== ======== ======== ========

Run 8c moved the trunk and branch nets (335 nets that reach no register) to
M6 and M7 at twice the width and spacing and had the tree evened out again.
The estimates promised 20 ps, but the routed tree came out later and its
shift skew broke the limit, so it was not kept. Evening out the routed tree of
run 8b brought clk_link skew to 30.3 ps but raised shift skew to 61.7 ps. On
the placements of runs 8b and 8e the tree builder's settings for skew bound,
buffer distance, cluster size and diameter and leaf slew all gave later trees
than the plain setting, and moving the controllers down the spine gained
about 12 ps at the tree stage only by lengthening the port net.

The builder's top levels move with the placement. Run 8e, with a die 1 um
wider and the replay macros mirrored, gave two more levels above the bank
gates and 390.8 ps, so the closing run keeps the inputs of run 8b, whose
figures meet the limits of 380 and 60 ps but not our aims of 350 and 50 ps.

Outline
-------

The die is sized for 63% of the routed layout from the synthesized cell area
(9,998 um2) grown by the factor of the last routed run, 1.19 from run 8a. Run
8b reached 63.6% on 446.04 x 223.02 um. The south-band macros now stand 4 um
below the lane tiles (5.28 um at lane 3 on run 8b, against 3.12 um on run 7).

The east replay macro's pins lie 24 nm from its M4 supply stripes. Unmirrored,
the router left shorts between three pins and those stripes on the first try
of run 8b (pin edge 2.29 um after an M5 strap pair) and on run 8d (0.78 um,
the place where runs 7 and 8b routed clean). Mirrored, with its own pin
channel at the core's east edge, it routed clean on run 8e, but that run's
tree was the latest of all. The closing run keeps run 8b's unmirrored macro,
which routes clean with those inputs.

Global routing of run 8b ends with one track of overflow on M6 at the foot of
lane 0's tile. With no adjustment on M6, run 8d ended with none, but it also
changed the die and stopped at the replay macro. The track stays on the open
list.

Runs
----

======= ============================================= ====== ====== ===== ======== ====== ======
Run     Change                                        Setup  Hold   Over- Cells    Area   Util.
                                                      (ps)   (ps)   flow           (um2)  (%)
======= ============================================= ====== ====== ===== ======== ====== ======
7       before                                        +15.9  +6.7   1     92,339   13,305 66.8
8a      scan order on the tree, 3 ps margins (run 7's +13.9  +8.2   4     75,356   11,898 65.3
        placement)
8b      controller fence, port nets, die for 63%,     +13.3  +7.8   1     78,990   12,202 63.6
        south gap, scan domain entries
8c      8b with the trunk on M6 and M7 (from 8b's     +11.8  +3.9   1     77,236   12,011 63.4
        placement)
8d      die for 1.22, no M6 adjustment, SLVT scan     -      -      0     -        -      -
        gates: 9 router violations at the replay
        macro
8e      8d with both replay macros mirrored           +20.8  +8.6   1     76,049   11,972 63.0
======= ============================================= ====== ====== ===== ======== ====== ======

Setup and hold are the routed ECO's own figures at SS and FF.

Not run or not kept
-------------------

- No formal or timing proof stands behind the hold classes. They come from
  the structure of each chain.
- The tree builder's behaviour was only observed, not explained. Its result
  moves by up to 30 ps with small changes of the placement.
