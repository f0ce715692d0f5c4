Global-route overflow, port buffers and the clock aims
======================================================

Runs 9a to 9c, at eight threads, each from run 8b's routed build with only
the stages after a change run again (the flow's stamps read "inputs
unchanged" up to the tree). Run 9, the closing run, repeats run 9c's inputs
from a clean checkout (runs/signoff_7.rst).

============ ============================================================ ===========
Run          Change against run 8b                                        Commit
============ ============================================================ ===========
9a           M6 at its full capacity in global routing                    89e888f
9b           9a, and a buffer at the pin of each far data input, inserted (trial)
             right after the tree is built
9c           9a, and the same buffers inserted in the routed ECO, with    e7680a3
             every other cell held
============ ============================================================ ===========

Global-route overflow
---------------------

Run 8b ended global routing with one track of overflow: after the stage's
repairs one M6 edge at the foot of lane 0's tile, (70.1, 51.9) um, carried 9
wires against an adjusted capacity of 8, and the router reported free tracks
on it (GRT-9010). Detailed routing then finished with no violation. The
layer adjustments keep 5% of M6 from global routing for the detailed router;
with M6 at its full capacity (flow/global_route.tcl) the same placement and
tree route globally with no overflow after the first pass and after each
repair, and in detail with no violation. The setting is read at global route
only, so the placement and the tree are those of run 8b, and the clock-tree
figures below stay within 1 ps of run 8b's.

The earlier attempt (run 8d in runs/closure_1.rst) made the same change
together with a wider die and mirrored replay macros, and its result could
not be told apart from those changes.

Port buffers
------------

The hand-off timing models differed from flat timing at the ring data inputs
on run 8 (runs/views_1.rst, and the open list): hold up to 5.3 ps better in
the model than flat, which would hide a hold miss at the top. These inputs
lie on the west edge, and their first gates stood 46 to 101 um inside on run
9a; on run 8 such port nets carried 11 to 16.5 fF of wire, which the model
holds as a lumped pin load. flow/port_buffers.tcl puts a BUFx4f at the pin of every
data input whose loads lie more than 30 um away, and moves the loads to its
output. Run 9a had 32 such inputs: 25 ring data inputs, 5 NAK data inputs
and 2 event prefix inputs. The ports within 30 um of their gates agreed with
flat timing within 3 ps on run 8.

Run 9b inserted them in the tree stage's hook, after the tree is built and
before its timing repair. The tree builder ran before the hook on the same
placement, but the signal
routes around the clock nets changed, and the router took some tree nets
round longer ways: the net from clkbuf_leaf_18 of clk_core grew from 160 to
174 um, with 22 um more on M7, and the leaf behind it arrived 15 ps later.
clk_core reached 371.5 ps, and scan_clk 382.3 ps and 62.1 ps of skew in
shift, over the limits of 380 and 60 ps. Run 9c inserts the same buffers on
the routed database in the routed ECO stage (flow/eco.tcl): every other cell
is held in the legalisation, the port nets' wires are taken off, and only the
changed nets are routed again, before the ECO's repair rounds. Its trees
measure as run 9a's.

=================================== ======== ======== ======== ========
Own clock-tree check at SS          Run 8b   Run 9a   Run 9b   Run 9c
=================================== ======== ======== ======== ========
clk_core insertion, func, capture   362.2    362.4    371.5    362.4
clk_core skew, func, capture        48.3     49.3     58.6     49.3
clk_link skew, func, capture        59.2     59.2     57.1     59.2
scan_clk insertion, shift           373.1    373.0    382.3    373.0
scan_clk skew, shift                53.6     53.5     62.1     53.5
=================================== ======== ======== ======== ========

``make check-views`` on each, model minus flat slack in ps over the 748 timed
input ports (limit 3 ps either way):

=================== ====================== ===================== =====================
Arc                 Run 8                  Run 9b                Run 9c
=================== ====================== ===================== =====================
setup, SS           -12.1 (ring_in_data    -15.0 (ring_in_data   -11.0 (ring_in_data
                    [30]) to 0.0           [26]) to 0.0          [30]) to 0.0
hold, SS            -2.0 to +5.3           -1.3 to +1.5          -4.2 (out_ready) to
                    (ring_in_data[11])                           +0.9
setup, FF           -6.1 (ring_in_valid)   -5.9 (ring_in_valid)  -5.9 (ring_in_valid)
hold, FF            -1.4 to +5.3           -1.4 to +1.3          -1.0 to +0.6
=================== ====================== ===================== =====================

A negative figure is pessimistic: the model gives the top less slack than
flat timing. The buffers at the pins took the optimistic hold figure from 5.3
to under 1 ps at both corners, and hold at FF now passes. Hold at SS misses
by 1.2 ps on the pessimistic side at ``out_ready``, whose flat hold slack
at zero budget moved from -221.0 to -219.7 ps. Setup is still off, pessimistic, at seven
ring data inputs among 24 to 32 (up to 11.0 ps), which were not buffered
because their first gates lie within 30 um, and at ``out_ready`` (4.2 ps): on run 9b ``ring_in_data[26]`` reached its AO32 in the
ring node through two small buffers driving 15 and 26 fF of wire, with 163 ps
of slew at the gate, where the model writer's own timer gives more delay than
OpenSTA. These rows stay on the open list; the ring paths have 3.7 ns of
setup slack.

Two further trials on the ring input setup arcs
-----------------------------------------------

Both start from run 9's routed build and change only the routed ECO, in a
scratch copy of the flow that is not committed. Neither is in the signed-off
layout.

- Run 9d: every buffer and inverter between a data input and its first
  logic gate that drives a net spanning more than 30 um took a stronger cell
  (BUFx6f or INVx4; 532 cells, the hold delay cells and cells held by
  dont_touch left alone). Setup at SS stayed off by up to 9.9 ps
  (``ring_in_data[29]``), at FF by 6.0 ps (``ring_in_valid``); hold agreed
  within 1.0 ps at both corners. On ``ring_in_data[29]`` the slew at the AO32
  fell to 101 ps, with 27.5 ps of wire delay before it, and the model still
  read 9.9 ps less slack.
- Run 9e: 9d, and a repeater halfway along each such net that spans more
  than 50 um with at most four loads (157 repeaters). Setup at SS came to
  within 6.1 ps (``ring_in_data[29]``), at FF it stayed 6.0 ps off at
  ``ring_in_valid``, and hold agreed within 0.9 ps. The routed ECO's setup
  slack fell from +12.2 to +9.5 ps.

Shorter wire pieces narrowed the gap at SS, so it follows the long wires
from the west-edge ring pins to the ring node, about 130 um for
``ring_in_data[29]``, more than the drivers. How the model writer's timer
reduces such wires against OpenSTA was not measured, and the gap at
``ring_in_valid`` at FF did not move in either trial. Moving the ring node's
input logic toward its pins is a floorplan change, which moves the placement
and with it the clock trees (runs/closure_1.rst, run 8e), and was not
tried.

Flow figures
------------

Flow's own reports (``build/reports/STAGE.figures``), setup at SS and hold at
FF in ps:

============ ========== ========== ========== ========== ========== ==========
Stage        Run 8b     Run 9a     Run 9b     Run 9c     Run 9c
             setup/hold setup/hold setup/hold setup/hold cells
============ ========== ========== ========== ========== ========== ==========
global route -88.2/+6.4 -58.1/+6.3 -52.8/+4.0 -58.1/+6.3 77,550
routed       +13.4/+6.9 +12.2/+7.5 +23.0/+0.8 +12.2/+7.5 77,550
routed ECO   +13.3/+7.8 +12.2/+7.6 +23.0/+8.1 +12.2/+7.6 79,013
============ ========== ========== ========== ========== ========== ==========

Overflow was 1 track on run 8b and 0 on runs 9a to 9c; router violations
were 0 on all four.

The clock aims
--------------

The plan aims at 350 ps of insertion and 50 ps of skew at SS, below the
limits. Run 9c misses the insertion aim for clk_core (362.4 ps) and scan_clk
(373.0 ps), and the skew aim for clk_link (59.2 ps) and scan_clk (53.5 ps).
The own clock-tree check now reports each aim beside its limit, and the open
list carries them (clock_tree.aims). Three structures beside the kept one
were tried on runs 8c to 8e and with the tree builder's settings
(runs/closure_1.rst); run 9b adds that the routed trees move by up to 15 ps
at a leaf when the signal routes around them change.
