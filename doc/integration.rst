Buteo-RTE integration notes
===========================

Buteo-RTE is placed once per switch port, between the port's link layer and
the crossbar, which both abut its south edge. It is one flat block,
``buteo_rte``, in ASAP7 at 1.41 GHz. What is seen at its ports and registers is
specified in Buteo-RTE interface, and its structure, clocking and floorplan in
Buteo-RTE plan. These notes give what the chip needs to place it and what its
neighbours must keep.

Views
-----

``make views`` writes every view into ``build/views`` from the final stage
of the flow: the final database, its DEF, GDS and SPEF. ``make
check-views`` then holds the views to one another and to flat timing.
``make signoff`` writes them afresh in its run.

=========== ===================================== =====================================
View        File                                  Content
=========== ===================================== =====================================
GDS         ``buteo_rte.gds``                     the block with its macros, layers up
                                                  to M7
database    ``buteo_rte.odb``, ``buteo_rte.def``  the routed and filled layout
LEF         ``buteo_rte.lef``                     outline, pins, and obstructions on
                                                  M1 to M7 over the whole block
Liberty     ``buteo_rte_ss.lib``,                 timing model in the functional mode
            ``buteo_rte_ff.lib``                  at SS (0.63 V, 100 C) and FF
                                                  (0.77 V, 0 C)
netlist     ``buteo_rte.v``,                      routed Verilog netlist with scan
            ``buteo_rte.physical.v``              chains stitched and the SRAM macros
                                                  as instances, without and with the
                                                  fill, decap and tap cells
SPEF        ``buteo_rte_ss.spef``,                extracted parasitics, one file per
            ``buteo_rte_ff.spef``                 corner
SDC         ``buteo_rte_func.sdc``,               one file per mode, read by any SDC
            ``buteo_rte_shift.sdc``,              timer without further files
            ``buteo_rte_capture.sdc``
=========== ===================================== =====================================

Note these points when the views are used at the top:

- Each Liberty model is written with its corner alone loaded, from the
  functional constraints without the driving cell on the clock ports. The
  clock edge is taken at the clock pin, and the model carries the insertion
  delay inside the block as its clock tree path.
- Every data input whose first gates lie more than 30 um from its pin has a
  buffer at the pin (32 inputs, most of them ``ring_in_data``), so that the
  model's lumped pin load matches the short port net.
- The setup and hold arcs of a model include the block's own 5% derates.
  Its clock-to-output arcs do not, so the top's derates apply to them.
- The platform's extraction rules have one corner, so both SPEF files hold
  the flow's extraction of the final database.
- The port budgets of the constraints count from the mean clock arrival at
  the block's registers. The written files give each budget as a delay
  relative to the clock pin of the register nearest that mean at both
  corners (``-reference_pin``).
- The models cover SS and FF only. No TT model is built.

The chip routes over the block from M8 upward. The block's power grid is fed
over its M7 straps. Static IR drop inside the block, from those straps down,
is 1.61% on VDD (11.3 mV of 0.7 V) and 1.53% on VSS on run 10 (signoff-8),
with the macros at 2.0 mW for each 256x128, 1.0 mW for each 128x64 and
0.8 mW for each 64x64 and the cells at their power on the workload. The
limit of 3% holds for the whole path from the bumps, so the chip's grid down
to the block's M7 straps has 1.39% of VDD (9.7 mV) left on VDD and 1.47% on
VSS, against 0.27% with release 1.1 (2.73%, signoff-7).

Power on the bench's workload at TT is 115.5 mW on run 10 (signoff-8),
against 329.0 mW for release 1.1 (signoff-7): 96.7 mW in the SRAM macros, of
which 76.6 mW is their fixed share, 13.8 mW in the macro clock pins, 9.6 mW
in the clock trees, 6.0 mW in the registers and 3.2 mW in the logic (6.4 mW
of leakage in all). runs/power_2.rst gives the split by group. Each macro
port is clocked only in the cycles that access it, so the macros' power
follows the traffic.

Four of the eight beat FIFO banks (0, 2, 4 and 6) hold the ``route`` field
of each slot as it comes from the link layer. They are written and read with
every beat like the other four, but their read data never reaches
``out_data``, because the block writes the looked-up route into every head
and sends empty slots as zeros (Buteo-RTE plan, Memories). Whatever the link
layer puts in those bits of ``in_data`` is therefore lost.

The SRAM macros are the kit's ``fakeram_256x128``, ``fakeregfile_64x64`` and
``fakeregfile_128x64``, whose views carry typical timing only. Timing that
rests on them is an estimate until characterized views replace them.

Pins
----

The die is 450.36 x 225.18 um and the core 446.04 x 220.86 um (run 17). The LEF
gives the exact pin shapes, and ``doc/pin_order.csv``, generated from the routed DEF, lists
the pins of each edge in order with layer and position. The floorplan check
holds every placement to that list. Every bus is in ascending bit order from
west to east, or from south to north on the west and east edges.

======== ========================================================= ===========
Edge     Pins                                                      Layers
======== ========================================================= ===========
south    ``in_*`` on the west half, 514 pins, for the link layer   M5
south    ``out_*`` then ``nak_*`` on the east half, 644 pins, for  M5
         the crossbar
north    at the top of the spine, from west to east: ``scan_in``,  M5
         ``scan_out``, ``scan_en``, ``test_mode``, the clocks and
         resets, ``evt_*``
west     ``ring_in_*`` at the south end, bit 0 southmost           M4
east     ``ring_out_*`` at the south end, bit 0 southmost          M4
======== ========================================================= ===========

The valid and ready pins of ``in_*``, ``out_*`` and ``nak_*`` stand at the
east end of their bus.

Clocks
------

============ ======== ===============================================
Clock        Period   Source
============ ======== ===============================================
``clk_core`` 709 ps   switch core PLL, the crossbar's clock too
``clk_link`` 1000 ps  the port's link layer
``clk_ring`` 4000 ps  the register ring
``scan_clk`` 10 ns    tester, used in shift only
============ ======== ===============================================

The three functional clocks are asynchronous to one another. Insertion delay
inside the block is at most 380 ps from pin to flop in func and capture, to
match the crossbar's clk_core tree, and skew at most 60 ps in each domain. The
Liberty models carry the measured insertion. The chip balances its trees
against the mean arrival at the block's registers, which the own clock-tree
check gives for run 17, release 2.2 (from the clock pin, late arrivals, with
the block's 5% derates):

========== ========= ============ ============ ============ ============
Clock      Mode      Mean at SS   Max at SS    Mean at FF   Max at FF
========== ========= ============ ============ ============ ============
clk_core   func,     331.3 ps     352.7 ps     230.3 ps     250.1 ps
           capture
clk_link   func,     252.3 ps     261.3 ps     175.5 ps     184.8 ps
           capture
clk_ring   func,     185.5 ps     189.4 ps     128.4 ps     131.5 ps
           capture
scan_clk   shift     330.6 ps     352.1 ps     229.9 ps     249.8 ps
========== ========= ============ ============ ============ ============

Skew at SS is 45.5 ps on clk_core, 25.0 ps on clk_link and 11.6 ps on
clk_ring in func and capture, and 45.5 ps on scan_clk in shift (38.3 ps at
FF). The latest clk_core sinks, lane 2's dispatch lane-op registers, arrive
at 352.7 ps, 2.7 ps after the plan's aim and within the 380 ps limit. In shift scan_clk reaches the link tree through two buffers between
the link controller's scan gate and its OR, which the routed ECO puts in so
that the link sinks, whose tree is the shallowest, arrive within the core
tree's spread; func and capture do not pass through them. Against release
2.1 the mean clk_core arrival is 10.8 ps later at SS in this check (331.3
against 320.5 ps), and 6.4 ps later at the port registers in the sign-off
run (324.1 against 317.7 ps).
The tree builder copies every bank clock gate next to its registers and
sizes each copy by its load, and the routed ECO evens out the controllers'
own flops and the earliest leaves (Buteo-RTE plan, Clock insertion and
skew). Every SRAM clock pin sits behind a clock gate of its own, which the
tree balances with the registers. The port budgets below count from the
mean arrival, so the chip's own insertion does not enter them.

Port budgets
------------

Each port is timed against the mean clock arrival at the block's registers
of its clock (``set_input_delay`` and ``set_output_delay`` with a reference
pin). The neighbours must keep the external delays below, and the block
keeps the rest of the period. Every input has a minimum delay of 0 ps at
that mean arrival, so the block holds inputs that change right at the clock
edge.

===================== ========== ================ =====================
Ports                 Clock      External delay   Block's share (ps)
===================== ========== ================ =====================
``in_valid``,         clk_link   450 ps in        520
``in_data``
``in_ready``          clk_link   450 ps out       520
``evt_*`` inputs      clk_core   285 ps in        403
``evt_ready``         clk_core   285 ps out       403
``nak_valid``,        clk_core   320 ps in        368
``nak_data``
``nak_ready``         clk_core   355 ps out       333
``out_ready``         clk_core   355 ps in        333
``out_valid``,        clk_core   355 ps out       333
``out_data``
``ring_in_*``,        clk_ring   1600 ps          2280
``ring_out_*``
``scan_in``,          scan_clk   3000 ps          6700
``scan_en``,
``scan_out``
===================== ========== ================ =====================

The block's share is the period less the external delay and the setup
uncertainty (21 ps on clk_core, 30 ps on clk_link, 120 ps on clk_ring, 300 ps
on scan_clk). Buteo-RTE plan, Ports, gives the derivation.

Resets
------

``rst_core_n``, ``rst_link_n`` and ``rst_ring_n`` are active low and
asynchronous at the pin. Each must be held low for at least 16 cycles of its
own clock with that clock running. The order of the resets is free, and they
may overlap in any way. The FIFO flush after a link or core reset needs both
clk_link and clk_core running, and ``in_ready`` stays low until it is done.

With ``test_mode`` at 1 each reset pin acts on its domain directly, without
its synchronizer, so the test patterns drive the resets as control inputs.

After a core reset the fabric manager waits for ``STATUS.ready``, writes the
routes it wants and then sets ``CTRL.enable``. Until then beats are taken into
the FIFO but no head leaves.

Rules for the neighbours
------------------------

The crossbar must keep these rules (Buteo-RTE interface, Output beats and NAK
return and replay):

- it returns a NAKed head on ``nak_*`` exactly as it was sent, within
  ``NAK_HOLD`` = 64 cycles after the head's transfer on ``out_*``, not
  counting cycles in which ``nak_ready`` is low,
- ``out_ready`` never depends on ``nak_ready``, so the crossbar keeps NAK
  storage for every head that it holds.

The fabric manager offers only events of length 1 to 8 hops.

The ring master needs a timeout. A request in flight at a ring reset is dropped
without a response, and the core may or may not have performed it. A request
that reaches the node during a ring reset, or before the fourth ``clk_ring``
rise after ``rst_ring_n`` rises (Buteo-RTE interface, Resets), is not taken
and gets no response either. The node answers every other request within
about 24 ring cycles (est.) once an empty frame reaches it, so the timeout
must cover that time and the ring's round trip. Every register access can be
repeated without harm, so the master repeats an access that timed out.

Test mode
---------

- ``test_mode`` is static: 1 in shift and capture, 0 in functional mode, where
  ``scan_en`` must also be 0.
- ``scan_en`` is 1 in shift and 0 in capture, timed to ``scan_clk`` like
  ``scan_in``. After it rises, the first shift edge comes at least two scan
  periods (20 ns) later, so that the ring clock switch has closed its ring
  side.
- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, of 2,097 or 2,098
  flops (16,777 in all), shifted by ``scan_clk`` at up to 100 MHz in every
  domain. Chain 0 passes from the ring domain to the link domain and then to
  the core domain, each time through a lockup latch. The chain report of the
  flow (``scan_chains.rpt``) lists every flop in shift order.
- ``clk_core`` and ``clk_link`` must run in shift and capture, because the
  clock controllers work on them. Each controller gives exactly two pulses of
  its port clock at full rate, starting about twelve port cycles after
  ``scan_en`` falls. ``scan_en`` must then stay low for at least 16 cycles of
  ``clk_link`` (16 ns, est., to be measured by the controller bench) before it
  rises again.
- In capture the ring domain is clocked by the edges applied to ``clk_ring``,
  from three ring cycles after ``scan_en`` falls.
- The SRAM macros are on no chain. In shift each macro clock follows the
  port enable that the chains shift through, so the macros' contents are
  undefined after shift. In capture the macros are clocked as in func.
- ``scan_clk`` must be low when ``test_mode`` falls, and stay low. Both
  controllers and the ring clock switch pass their port clocks from the second
  rise of that clock after the fall, whether ``scan_en`` falls with
  ``test_mode``, falls later or fell before.

Spare cells
-----------

The block carries nine groups of LVT spare cells for metal-only ECOs, one in
each lane tile, one in the spine and one beside each of dispatch, egress,
replay and the CSR logic (Buteo-RTE plan, Floorplan, Spare cells). Their
instance names start with ``spare_`` and the group:

- ``spare_GROUP_CELL_N`` for the gates and flops, such as
  ``spare_lane2_nand2x1_5`` or ``spare_egress_sdfhx1_0``,
- ``spare_GROUP_tielo_R``, which drives the net ``spare_GROUP_low_R`` to all
  inputs of row R of the group,
- ``spare_GROUP_tiehi_0``, whose output is left open.

An ECO takes a gate's inputs off its ``low`` net, connects them and its
output, and routes the changed nets on metal alone. The gates, ties and tie
nets are dont_touch. A spare flop is a scan flop of clk_core whose clock
pin is on the clk_core tree and whose scan input and enable are on a chain.
An ECO that uses it moves only the data pin and the output, so the chains
and the scan flush stay as they are. The chain report lists the spare flops
in shift order with the others.

The table below is generated by scripts/spare_list.py from the final DEF
of the release (``make spare-list`` with ``SPARE_LIST_DEF``), which also
writes every spare cell with its place and its state into doc/spares.csv.
Places are in um from the die origin. Release 2.0 uses none of the 918
spare gates and flops.

.. spare table: generated by scripts/spare_list.py, do not edit below

Generated from the routed DEF of run 17.

=========== ===== ====== ===== ================= ================= =======================
Group       Cells Flops  Used  x (um)            y (um)            Instances
=========== ===== ====== ===== ================= ================= =======================
lane0         111     12     0   48.44 to  59.78  131.76 to 133.65 ``spare_lane0_*``
lane1         111     12     0  151.96 to 164.59  131.22 to 133.92 ``spare_lane1_*``
lane2         111     12     0  284.47 to 296.95  131.22 to 133.92 ``spare_lane2_*``
lane3         111     12     0  388.48 to 401.44  130.95 to 134.19 ``spare_lane3_*``
spine         111     12     0  217.78 to 230.15  131.22 to 133.92 ``spare_spine_*``
csr           111     12     0  177.39 to 184.90   43.47 to  48.06 ``spare_csr_*``
dispatch      111     12     0  207.85 to 221.08   59.40 to  62.37 ``spare_dispatch_*``
egress        111     12     0  233.44 to 243.05   92.61 to  96.12 ``spare_egress_*``
replay        111     12     0  304.34 to 317.09   29.43 to  32.40 ``spare_replay_*``
=========== ===== ====== ===== ================= ================= =======================

.. end of the spare table

The spares count as standard cells in every figure of the layout. The
utilization and SLVT checks count every core cell of the final DEF, ties
included. The 999 spares take 124.3 um2, about 0.13 points of
utilization over the core, and being LVT they count only in the
denominator of the SLVT share. The flow's stage reports count only cells
of the plain core class, so there the 918 spare gates and flops are
counted and the 81 tie cells are not. On run 17 the chains hold 18,458
flops with the spare flops, 2,307 or 2,308 a chain.

Revisions
---------

Release 2.0 is an all-layer revision of release 1.4 with release 1.4's
function. Release 2.1 is a new layout of all layers that mends five rules
of the interface in the RTL and bounds the FIFO pointers more tightly.
Release 2.2 is a new layout of all layers that mends the register ring
handshake through resets and the lookup rate at three lanes. No register
changes in any of them, so ``STATUS`` bit 9 ``replay_high`` and the
``ID`` value stay, and bits 7:4 of ``ID`` give the register map's revision
(Buteo-RTE interface, Registers).

======== ======== ================= ======================================
Release  Layers   ``ID`` (4 lanes)  ``STATUS`` bit 9
======== ======== ================= ======================================
1.3      all      0xB704            reads 0, writes to STATUS ignored
1.4      metal    0xB714            ``replay_high``, write one to clear
2.0      all      0xB714            ``replay_high``, write one to clear
2.1      all      0xB714            ``replay_high``, write one to clear
2.2      all      0xB714            ``replay_high``, write one to clear
======== ======== ================= ======================================

For integration, release 2.2 keeps the outline, the pins and their order,
and changes some behaviour of the register ring:

- A core reset that ends shortly after a ring reset no longer starts an
  access that no master sent.
- A request taken after a ring reset, while an access that the ring reset
  withdrew is still open in the core, is performed and answered on its own.
  Release 2.1 could answer it with the withdrawn access's result and not
  perform it.
- The node takes requests from the fourth ``clk_ring`` rise after
  ``rst_ring_n`` rises (Buteo-RTE interface, Resets). A request that
  reaches it at the third rise is not taken and gets no response, as during
  the reset; frames still pass from the third rise.
- At three lanes an output beat can hold heads of two input beats. The
  release is built at four lanes, where nothing changes.
- Every mask, the GDS, the LEF, the Liberty models and the SPEF are new,
  and the clock trees are built again, so a chip tree is balanced again to
  the figures under Clocks.

For integration, release 2.1 changes the outline and some behaviour at the
ports:

- The die is eight rows taller, 450.36 x 225.18 um, long edge south,
  because the per-flow NAK hold adds about 830 um2 of cells. The pins keep
  their edges, layers and order and move with the edges
  (``doc/pin_order.csv``). The port budgets and the pin-to-register timing
  rules stay.
- At the ports: a flow stops draining exactly 64 ``nak_ready``-high cycles
  after its newest resend has left, where release 2.0 took 64 to 128; an
  empty beat behind a beat held on ``out_data`` now waits for that beat,
  so the next beat can leave one cycle later than before; a ring access
  open at a core reset is answered with ``done`` at 1 when it was
  performed; ``in_ready`` no longer rises for a cycle when a core reset
  meets the end of a link flush; and at two or three lanes a link reset
  between the halves of a beat no longer loses heads of the next beat.
- Every mask, the GDS, the LEF, the Liberty models and the SPEF are new,
  and the clock trees are built again, so a chip tree is balanced again to
  the figures under Clocks.

Release 2.0 changed the layout and nothing at the ports:

- The ports, their order and layers, the outline (446.04 x 223.02 um, long
  edge south), the port budgets and the pin-to-register timing rules are
  release 1.4's.
- Every mask, the GDS, the LEF, the Liberty models and the SPEF are new, so
  the chip's floorplan takes the new abstract and its timing the new
  models.
- Inside the block, the output register no longer takes ``out_ready`` into
  its clock-gate enables (Buteo-RTE plan, Egress), and the clock trees are
  built again. The mean clk_core arrival at the block's registers moves,
  so a chip tree balanced to release 1.4 must be balanced again to the
  figures under Clocks.
- The spare cells stand in the same nine groups, in new places, and none
  is used. A metal-only ECO on release 2.0 uses ``eco/metal_lib.tcl`` and
  ``make metal-eco`` (Buteo-RTE plan, Metal revision 1).

Sign-off state
--------------

Run 17 is the hand-off layout of release 2.2. Its whole sign-off run ends
in SIGNOFF PASS in func, shift and capture at SS, TT and FF
(runs/signoff_14.rst). The project's own checks pass on it, with four
items open, each listed in signoff/pending with its figure:

- The Liberty models' arcs at the ring inputs differ from flat timing on
  the pessimistic side (the model gives less slack): setup by up to
  12.2 ps at SS and 3.1 ps at FF, and hold by up to 5.2 ps at SS. Every
  other arc, clock-to-output included, stays within 3 ps.
- clk_core reaches its latest sinks at 352.7 ps at SS, and scan_clk at
  352.1 ps in shift, against the plan's aim of 350 ps. The limit of
  380 ps is met.

The views of release 2.2 are written from run 17 by its own checks.

Hold at FF is met by 6.2 ps in every mode. A top that reads hold at the
block's registers worse than the block's own sign-off must repair it at the
top.

Power on the workload at TT is 114.49 mW against the target of 115.5 mW
(runs/signoff_14.rst). IR drop is 1.48% on VDD and 1.75% on VSS against the
3% limit.

SRAM timing rests on the kit's typical-only views, so every path through a
macro is an estimate until characterized views replace them.
