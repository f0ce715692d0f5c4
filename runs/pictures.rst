Unit and clock pictures
=======================

The committed pictures show the routed layout of run 17, release 2.2, by
unit. The figures below were taken on run 7, drawn the same way. In
``runs/place_units.png`` every standard cell is coloured by its top-level
unit, with each lane in its own colour, and the 47 macros are filled by role.
``runs/clock_core.png`` shows the routed wires of the clk_core tree from the
pin down, coloured by level, with the tree's buffers and clock gates in white
over the placed cells. ``runs/route.png``, the README's first picture, shows
the cells by unit as well, with the macros as outlines and the clk_core trunk
in white (see Clock trunk below). All three come from the DEF that the
routed stage report writes (``build/reports/5_route.def``). KLayout's
Python module draws them, and ImageMagick turns them into palette PNGs. A
legend title wider than the die is drawn smaller.

.. code-block:: sh

   make pictures PICTURE_DIR=runs PICTURE_TITLE="run 17, release 2.2"

Two runs of the command gave the same bytes. The log goes to
``build/reports/picture_units.log``.

Units of unnamed cells
----------------------

Synthesis writes a flat netlist. Only registers, clock gates, the wrappers'
cells and the clock tree buffers keep a name that gives their unit (19,165 of
the 92,985 standard cells). The others (``_N_``, ``holdN``, ``rebufferN`` and
similar) are given a unit from their nets by ``scripts/picture_units.py``:

- A logic cell takes the unit that most of its nearest named neighbours
  belong to, one ring of neighbours at a time. A net and the nets that its
  buffers and inverters drive count as one net. Nets of more than 64 cells,
  clock nets and the scan in, scan enable and clock pins are left out,
  because they reach every unit.
- A buffer or inverter takes the unit of most of the cells that it drives,
  or of its driver when it drives none. One that drives only scan in or scan
  enable pins is drawn as a scan buffer.

Every standard cell of run 7 got a unit, after four rounds of the spread.
The table is from the log. The last two columns give the median place (x, y
in um) of the named cells of a unit and of the cells given that unit by their
nets.

====================== ======== ======== ============ ============
Unit                   Named    Drawn    Named at     Others at
====================== ======== ======== ============ ============
ingress                568      3,524    122, 9       120, 7
beat FIFO              2,093    8,259    136, 32      157, 33
dispatch               612      1,248    209, 54      212, 42
lane 0                 1,577    7,407    76, 71       73, 74
lane 1                 1,575    7,879    175, 125     136, 107
lane 2                 1,594    7,626    262, 95      263, 90
lane 3                 1,575    7,788    361, 61      363, 62
scanner                256      1,164    212, 147     216, 153
replay                 1,969    12,661   271, 28      264, 23
egress                 5,701    13,156   303, 78      305, 74
csr                    406      1,436    177, 52      177, 46
ring node              118      547      175, 30      175, 30
clock control, resets  48       55       212, 161     213, 158
scan buffers           0        19,162   \-           227, 67
clock tree buffers     1,073    1,073    226, 65      \-
====================== ======== ======== ============ ============

Clock trunk
-----------

The trunk starts at the net that leaves the clock controller (for clk_core,
the output of ``u_clock_ctrl_core.u_or``). A designed trunk is found by its
instance names, ``trunk_core_N`` for trunk buffers and ``tap_core_N`` for tap
buffers. Its wires are drawn from the controller through these buffers down
to the first buffers below the taps, and the buffers are marked with boxes,
white for trunk and red for tap buffers. The trunk must begin at the
controller output, because a buffer of another name between them ends the
search.

Run 10 has no such buffers. The picture then draws the top five levels of the
tree builder's buffers below the controller and notes this in its title. The
log of run 10 gives:

.. code-block:: text

   picture_units: clk_core trunk of 12 nets, 1201 um of wire, 11 marked buffers (no trunk_core_N or tap_core_N buffers, so the tree's top 5 levels are drawn)

The walk stops at clock gates, and ``--trunk-levels`` sets its depth.
On a copy of run 10's DEF in which the builder's first two buffers were
renamed ``trunk_core_0`` and ``trunk_core_1``, and the two below them
``tap_core_0`` and ``tap_core_1``, the script drew 5 nets (494 um) and marked
the four buffers. When no clock net leaves the controller, the script exits
with an error and writes no route picture.

``make pictures`` with the default ``PICTURE_DIR`` writes ``build/route.png``,
which is also the name of the flow's own picture of the routed stage, so the
later of the two is kept.

What the pictures show
----------------------

- Each lane's logic fills its tier channel and pin channels and runs down
  to its health macro in the south band.
- The egress unit is the largest (13,156 cells) and is not held to the south
  band. Its registers fill the spine between lanes 1 and 2 and the pin
  channels between lanes 2 and 3, and their median y is 78 um, where the
  south band is about 40 um deep.
- The replay logic sits in the middle of the south band (median x 271 um),
  while its three macros stand at the east end (x from 391 to 433 um in the
  DEF).
- A fifth of the standard cells (19,162) drive only scan in or scan enable
  pins. Of these, 17,853 are hold buffers (``holdN``) on the scan chains.
- The clk_core tree has 15 levels below the pin, 1,594 buffers and clock
  gates on 1,595 nets, and 16,189 sinks. The clock tree check of the own
  checks on run 7 counts the same 16,189 clk_core sinks. Levels 11 to 15 are
  one chain of single buffers down to the clock controller's own registers.

What was not checked
--------------------

- The unit of an unnamed cell is inferred, not read from the netlist. No
  cell was compared with the RTL hierarchy. The median places of named and
  inferred cells agree within 12 um for every unit except the beat FIFO
  (21 um in x) and lane 1 (39 um in x, both inside the lane 1 tile).
- The pictures show placement and wires only, not timing.
- The designed trunk has been drawn only on the renamed copy of run 10's
  DEF, not on a layout that contains one.
- ``make pictures`` is not part of ``make ci`` or ``make signoff``. The clock
  picture needs a DEF from the clock tree stage or later. On the placed DEF
  of run 7 the target wrote the unit picture and then failed on the clock
  picture, as intended.
