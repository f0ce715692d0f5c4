Buteo-RTE plan
==============

Buteo-RTE is the ingress edge of one switch port. It takes 512-bit beats from
the port's link layer on ``clk_link`` and moves them into ``clk_core`` through
a two-clock FIFO. There, lookup lanes resolve the destination of every message
head against four ranked source routes, write the best healthy one into the
head and pass the beat on to the crossbar. Link-down events from the fabric
manager clear route health bits in the background while lookups go on. Heads
that the crossbar NAKs are sent again on the next rank, in order per flow.
Configuration and status go over a register ring on ``clk_ring``.

The block is one flat level, ``buteo_rte``, in ASAP7 at 1.41 GHz (709 ps). At
four lanes, the top of the range and the planned size, it synthesizes to
53,478 cells with 47 SRAM macros. The routed count of the closing layout is
given in the README. The first estimate, about 80,000 cells, is replaced by
these figures. The parameter ``LANES`` (2 to 4) sets the lane count, and
lookups per cycle equal it. What is seen at the ports and registers is specified in Buteo-RTE
interface. This note gives the structure behind it, its clocking and floorplan,
and the sizes and margins that follow from them.

Figures marked est. are estimates that the first synthesis and placement will
replace. The SRAM views in the kit are abstracts with typical timing only
(218 ps access, 50 ps setup), so every figure that rests on them is an
estimate too.

Units
-----

=============== =========== ====================================================
Unit            Clock       Function
=============== =========== ====================================================
``ingress``     clk_link    input register, FIFO write side, Gray write pointer,
                            ``in_ready``
``beat_fifo``   both        64 beats of 512 bits in eight 64x64 macros
``dispatch``    clk_core    reads one beat a cycle, checks flow drain state,
                            fills idle lanes with resends, scan reads and table
                            operations, keeps the age counters and egress
                            credits
``lane``        clk_core    one per lane: route-table copy, health copy, bank
                            select, pending-event compare, rank select, stamp
``scanner``     clk_core    pending-event table, scan position, health-clear
                            broadcast to every copy
``replay``      clk_core    NAK intake, replay queue, flow-state array, drain
                            state
``egress``      clk_core    credit-managed output buffer and the ``out_*`` link
``ring_node``   clk_ring    frame registers, node decode, toggle handshake into
                            clk_core
``csr``         clk_core    registers, route holding register, table access
``clock_ctrl``  both        on-chip clock controller, one each for clk_core and
                            clk_link
=============== =========== ====================================================

SRAMs, clock gates, synchronizers and the clock controllers' cells sit behind
wrappers. Every register bank with an enable is clock gated through the
clock-gate wrapper.

Lookup pipeline
---------------

The beat at the FIFO output goes through eight register stages to the egress
register. The RTL and the testbench use these stage names.

===== ===== =================================================================
Stage Cycle Work
===== ===== =================================================================
L0    0     FIFO output register
L1    1     dispatch decision, lane input registers
L2    2     lane address register beside the macros, route and health reads
            issued
L3    3     SRAM read, bank select, per-hop equality of the four stacks
            against the lane's copy of the pending events, health bits with
            forwarding
L4    4     hop matches reduced by prefix length, health mask, rank select
L5    5     route and rank stamped into the head, lane output register
L6    6     return register beside the egress
L7    7     egress register
===== ===== =================================================================

Latency is 7 cycles against the bound of 8, so one cycle is held in reserve.
At four lanes slot k of a beat goes to lane k and a beat takes one cycle. At
two lanes a beat takes two cycles, slots 0 and 1 in lanes 0 and 1 and then
slots 2 and 3. At three lanes dispatch takes the slots of successive beats as
one stream, three a cycle and the oldest in lane 0, so that three lookups a
cycle go on while the FIFO is backlogged. The slots of a beat that are left
when L0 is taken (one or two) wait in a carry register in dispatch, and the
next cycle issues them ahead of the slots of the new L0 beat. When two slots
are carried, the one L0 slot beside them is issued and the beat stays in L0
with a position of 1, which is cleared whenever L0 is empty. Carried slots
are held with the L0 beat by every hold that applies to it. A link flush
clears the carry and the position, because slots not yet issued are lost
with the FIFO. With nothing held, four beats take 16 slots in 5 1/3 cycles
and no slot waits more than one cycle behind its beat, so at two and three
lanes the last slots of a beat reach L7 in cycle 8 and the latency bound is
met with no cycle in reserve. The lanes never stall. Everything that could
stop them is decided at L1.

Outside these stages, a beat takes 5 or 6 core cycles from its transfer on
``in_*`` to L0 (link pin register, FIFO write, the write pointer's
synchronizer and the read into L0), depending on the phase between the
clocks. From L7 it reaches ``out_valid`` one cycle later when the output
buffer is empty. The testbench sees only the ports, so it takes 5 and 1 cycles
off the port-to-port latency, which makes its lookup latency an upper bound.

We split the compare between L3 and L4 because L4 alone would need about
650 ps at SS while L3 had about 290 ps unused. Each lane keeps its own copy of
the four pending events beside its channel. The copy is loaded from the event
pin register with a bypass, so an event accepted in cycle n is compared by
every lookup whose L4 falls in cycle n+2 or later.

Dispatch
~~~~~~~~

In each cycle dispatch fills the lanes in this order of preference:

- the slots of the FIFO beat, when ``CTRL.enable`` is 1, no head of the beat
  belongs to a draining flow and the replay queue holds fewer than 96 entries
  (at two or three lanes only the heads issued in the cycle are checked, so
  at two lanes the first half of a beat can leave while the second waits, and
  at three lanes the carried slots and the slots of L0 that share their
  cycle wait together),
- one resend from the replay queue, whose macros have one read port,
- one scan read.

Heads, new or resent, go only against a free egress credit. Scan reads need
none, so they keep their idle lanes when the queue holds 96 or more or the
credits are spent. A route write takes every lane in a cycle of its own, with
no lookup in any lane, and a route read takes lane 0.

Each of the three kinds of waiting work (resends, scan reads, table operations)
has an age counter. When one reaches 16 cycles, dispatch holds the FIFO beat
back for one cycle and that kind takes a lane ahead of the others (a table
operation takes all of them). Resends take one lane a cycle at most, so a scan
read behind them still finds a lane in any cycle that the FIFO beat leaves to
them.

Each cycle in which dispatch issues at least one head takes one egress credit
and produces one output beat, with the head of lane i in slot i.

Health bits and route writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Health writes (scan clears, route-write results and the clear after a core
reset) reach every lane's copy in the same cycle, one masked write a cycle. A
write performed in cycle n is applied by every lookup whose L4 falls in cycle
n+1 or later. The RTL forwards by word address and mask into L3 and L4, because
a read and a write of one macro address in the same cycle are never relied on.

A route write comes from the ring as one whole macro word (ranks 0 and 1, or
ranks 2 and 3, of one destination), staged in the CSR holding register because
the 256x128 macro has no write mask. Dispatch issues it in every lane in the
same cycle. The macro is written from L2. The new stacks pass through the
lane's L3 and L4 compare against the pending events, and the two health bits
are written at the write's L4. A lookup dispatched before the write therefore
reads the old stacks and old health bits, and one dispatched after it reads
the new ones. While a route write is in flight no scan read is issued, and the
write waits until every scan read and clear already issued has been written.

Scanner
~~~~~~~

The event table holds four pending events: prefix, length and the scan
position at arrival. A scan read takes one destination through an idle lane.
Any lane serves, because the copies are equal. The lane's L3 and L4 give the
four match bits, and the scanner turns them into one masked clear of the
health word, written to every copy. One scan read is issued per cycle at most,
because each health copy takes one write a cycle. An event retires when the
scan position has come round to its arrival position and its last clear has
been written. ``evt_ready`` is low while the free entries do not exceed the
events already accepted into the pin register.

Replay and flow order
~~~~~~~~~~~~~~~~~~~~~

A NAK is registered at the pin and written to the replay queue, one a cycle.
A resend goes through a lane on the usable stack of lowest rank above the rank
it was sent on. A head that was sent on rank 3, or that finds no higher usable
stack, is dropped and counted. A head is therefore resent at most three
times.

The flow-state array keeps the queue position of each flow's newest resend.
A 256-bit register mirrors which flows are draining, because dispatch must
check four heads a cycle. A flow starts to drain when a NAK of it is accepted,
and stops as set out in Buteo-RTE interface, NAK return and replay. A resend
that is dropped for want of a usable stack counts as having left when its
empty beat retires, so its flow does not drain for ever.

Each flow's hold is timed from its own resend's transfer:

- A 5-bit Gray count advances in cycles with ``nak_ready`` high, and only
  while a newest resend is in flight or a flow is in its hold, so traffic
  without NAKs toggles none of the compares below.
- egress shows a transfer one cycle late, so a flow's 5-bit stamp takes the
  count of the cycle after its resend's transfer.
- A registered compare per flow marks the counted cycle after which the count
  is back at the stamp. The hold ends at the second such cycle, 64 counted
  cycles after the transfer, and the drain bit falls for the next cycle's
  dispatch.
- A NAK of the flow in the pin register keeps the flow draining, so a NAK
  in the last cycle of the hold starts a new drain.

The stamps and compares stand in eight banks of 32 flows with two clock gates
each, because a gate per flow would add 256 gate clock pins that toggle in
every cycle. Each stamp flop holds its value through a multiplexer. The
drain bits, stages, newest flags and in-flight marks change only with NAK
traffic, so their clock gates open on registers that show it (a NAK in the
pin register, a prefetched resend, a hold in progress), and traffic without
NAKs leaves them unclocked.

Lane latency is fixed, so egress order per flow equals dispatch order.

Egress
~~~~~~

L7 writes into the output buffer, which feeds the output register behind
``out_data``. Dispatch issues a beat only against a free credit, so the buffer
never overflows and no lane waits. ``out_ready`` is not registered at the pin,
because a registered ready cannot tell whether the beat on ``out_data`` was
taken, and the link would then run at half rate. Only the credit returned to
dispatch is registered.

The output register is 512 flops behind sixteen clock gates of 32 bits each.
The head of the buffer is the entry at the read pointer, or the beat in L7
when the buffer is empty. Each beat carries a mark that is set when all its
heads were dropped. The output stage works from these signals:

=============== ==========================================================
Signal          Meaning
=============== ==========================================================
``head_go``     the head holds a beat that is not marked empty
``skip``        the head holds a beat that is marked empty and ``take`` is
                true, so an empty beat waits behind the beat on ``out_data``
``take``        ``!out_valid || out_ready``: the register is free or its
                beat is being taken
``load``        ``head_go && take``: the head moves into the register
gate enable     ``head_go``, from registers only
data flop D     ``out_ready ? head : (out_valid ? Q : head)``, which is
                ``take ? head : Q`` with ``out_ready`` as the last select
``out_valid``   next value ``load || (out_valid && !out_ready)``
read pointer    advances on ``load`` or ``skip``
credit          one comes back for a transfer (``out_valid && out_ready``)
                and one for a skip, so two can come back at one edge
retire count    advances with the credits, so beats retire in issue order
=============== ==========================================================

A gate is therefore open in every cycle with a head to send, and the flops
take their own output again while the beat on ``out_data`` waits. The
register loads at exactly the edges at which ``load`` opened the gates in
release 1.4's stage, given the same skip rule, so the ports behave the same in
every cycle. ``out_ready``
reaches the selects of the 512 data multiplexers, the read pointer,
``out_valid`` and the credit count, but no clock-gate enable, and the tree
builder can copy each output gate next to its registers like any other bank
gate. The bank gates' test enable is ``scan_en``, so in capture the gates
follow ``head_go`` and the flops capture ``load ? head : Q`` as before. Like
every functional input, ``out_ready`` is held by the tester in shift and
capture. Only ``out_valid``, the pointers, L7's empty mark and the credits are
reset. The buffer's empty marks are written with their entries before
they are read, and the data flops are not reset either, so their value
while ``out_valid`` is low is not defined at the ports.

The redesign costs power in the cycles where the crossbar stalls with a head
waiting, since the register is then clocked and holds its value through the
multiplexer, and in the buffer tree of ``out_ready``. The 512 multiplexers
add area and leakage. Power is measured on the workload (runs/power_3.rst).

The path from ``out_ready`` has 333 ps at SS (Ports). About 200 um of the
south edge lie between the pin and the farthest output flop, and the
multiplexer selects take three buffer levels. We budget 35 ps for the pin
buffer, 3 x 40 ps for the tree and its wires, 30 ps for the multiplexer and
25 ps for setup, 210 ps in all, which leaves the skew of the port registers
and about 70 ps of margin. The ``-min`` input delay of 0 puts the hold
checks of those paths at the mean clock arrival, as for the other inputs.

Every ready that the block drives (``in_ready``, ``evt_ready``, ``nak_ready``)
is computed from the free entries less the transfers already accepted into pin
registers and later stages, so an accepted transfer always finds an entry.

Memories
--------

==================== ===== ======================= ==========================
Use                  Count Macro                   Write clock, read clock
==================== ===== ======================= ==========================
beat FIFO            8     ``fakeregfile_64x64``   clk_link, clk_core
route table          32    ``fakeram_256x128``     clk_core, single port
health bits          4     ``fakeregfile_64x64``   clk_core
replay queue         2     ``fakeregfile_128x64``  clk_core
flow state           1     ``fakeregfile_128x64``  clk_core
==================== ===== ======================= ==========================

The counts are for four lanes. Route table and health macros scale with
``LANES``, so there are 38 macros at three lanes and 29 at two.

- Beat FIFO: 64 entries of 512 bits, macro m holding bits 64m+63 to 64m. The
  write side uses ``wclk`` on clk_link and the read side ``rclk`` on clk_core.
- Route table: eight macros per lane in four banks, bank b = dest[9:8]. One
  macro of the bank holds ranks 0 and 1 and the other ranks 2 and 3, at
  address dest[7:0], the lower rank in bits 63:0. A lookup enables the pair of
  one bank and the bank select takes its 256 bits.
- Health bits: one macro per lane, word dest[9:4], bit 4 x dest[3:0] + rank.
  The write mask lets a clear touch only its bits, so clears need no read.
- Replay queue: 128 entries of 128 bits, each a whole head with its rank, the
  low half in one macro and the high half in the other.
- Flow state: 256 flows of 32 bits, two flows per word (word flow[7:1], half
  flow[0]), written with the mask.

FIFO banks 0, 2, 4 and 6 hold bits 128k+63 to 128k, the ``route`` field of
slot k, which the link layer may leave at any value. The field travels with
the head into each lane's L3 data register, but it enters the bank word only
behind the write select, which is low for a lookup, and the route macros
store it only on a table write. The stamp fills ``route`` from the table, and
a slot without a head leaves as zeros, so no bit read from these banks
reaches ``out_data``. In run 10's synthesized netlist all 256 read data bits
drive the FIFO head and skid registers and, from there, the lane input, L2
and L3 data registers (traced by ``scripts/fanout_cone.py``), so a structural
path to ``out_data`` exists nine register stages on, but only through that
write select.

Every macro clock pin has a clock gate of its own in the memory's wrapper.
The gate takes the port enable that the macro takes on ``ce_in``, ``wen_in``
or ``ren_in``, so the macro is clocked only in the cycles that access that
port. The macros' views charge their clock pins on every edge, whatever the
enables, and with free-running clocks the 62 clock pins drew about 226 mW of
the 329.0 mW of release 1.1 on the workload (runs/power_1.rst).

- In func and capture the gate passes each edge whose cycle has the enable
  high, so capture clocks the macros exactly as func does.
- The gate's test enable is tied low. In shift the gate follows the enable
  that the chains shift through. The macros are on no chain, and their
  contents are undefined after shift, as they were with free-running clocks.
- The enable is timed at the gate's latch by the cell's clock-gating check in
  every mode. The gate's clock comes one gate delay ahead of the macro's, so
  the enable must settle that much earlier than it had to at the macro's own
  enable pin, which it must still meet as well.
- An assertion in each wrapper, live in every bench run on the RTL, holds
  that no macro clock edge comes without an access. The proof
  ``macro_clock`` in ``make formal`` shows both directions on the wrappers:
  no edge without an access, and an edge for every access.

Each gate takes an enable made in the clock that it gates, so no enable
crosses a clock domain:

============================ =========== ============ ================================
Macros                       Clock pin   Clock        Enable, made in
============================ =========== ============ ================================
route table (32)             ``clk``     clk_core     ``l2_macro_enable``, L2 register
health bits (4)              ``wclk``    clk_core     held or staged health write
health bits (4)              ``rclk``    clk_core     ``l2_health_read``, L2 register
beat FIFO (8)                ``wclk``    clk_link     ``pin_write``, ingress pin stage
beat FIFO (8)                ``rclk``    clk_core     ``issue``, FIFO read pointer
replay queue (2)             ``wclk``    clk_core     ``pin_valid``, pin register
replay queue (2)             ``rclk``    clk_core     ``fetch_ok``, fetch counters
flow state (1)               ``wclk``    clk_core     ``mark_valid``, mark register
flow state (1)               ``rclk``    clk_core     ``pin_valid``, pin register
============================ =========== ============ ================================

Clocks and modes
----------------

Four clocks enter the block, and each keeps its port name in the constraints
in every mode. The clock controllers create no clock of a new name, because
their outputs carry the propagated port clock.

============ ======== ===================================================
Clock        Period   Source
============ ======== ===================================================
``clk_core`` 709 ps   switch core PLL, the crossbar's clock too
``clk_link`` 1000 ps  the port's link layer, asynchronous to clk_core
``clk_ring`` 4000 ps  register ring, asynchronous to both
``scan_clk`` 10 ns    tester, shift only
============ ======== ===================================================

============ =========== ========= ============================ ==================
Mode         test_mode   scan_en   clk_core and clk_link trees  clk_ring tree
============ =========== ========= ============================ ==================
``func``     0           0         port clock                   port clock
``shift``    1           1         scan_clk                     scan_clk
``capture``  1           0         two pulses of the port clock port clock
============ =========== ========= ============================ ==================

Each of clk_core and clk_link passes its controller before its tree. A
controller contains two clock-gate cells and an OR of their outputs. One gate
passes the port clock under an enable made in that clock. The other passes
scan_clk under ``test_mode`` and ``scan_en``, and its latch holds the enable
while scan_clk is high, so it opens and closes without a glitch.

- In ``func`` the port-clock gate is held open and the scan gate closed. The
  clock goes through the same gate and OR as in capture, so insertion and skew
  are the same in both modes.
- In ``shift`` the port-clock gate is closed and the tree runs on scan_clk.
  The pulse counter is held clear while the synchronized ``scan_en`` is high.
- In ``capture`` the scan gate closes at the first fall of scan_clk after
  ``scan_en`` falls, within 5 ns. The controller synchronizes the fall of
  ``scan_en`` into the port clock with two flops and counts ten port cycles,
  more than those 5 ns on both fast clocks, so the two gated clocks never
  overlap. It then opens its gate for exactly two port-clock cycles, which give
  the launch and capture edges at full rate, and keeps it closed until
  ``scan_en`` rises.
- Each gate's enable comes from a flop of the controller. Timing analysis holds
  ``test_mode`` by case analysis, and a gate whose enable is a constant passes
  no edge in the timer, which would leave the functional tree untimed.

The controllers' own flops run on the free-running port clock in every mode.
On a chain they would see about fourteen clk_core edges per shift cycle, lose
bits and start a capture from a shifted count, so they stay off the chains.
The port clocks must therefore run in shift and capture.

clk_ring passes a switch of the same construction without the pulse counter.
It selects scan_clk in shift and the port clock otherwise. Its ring side opens
three ring cycles after ``scan_en`` falls and closes up to four ring cycles
(16 ns) after it rises, so the first shift edge must come at least two scan
periods after ``scan_en`` rises. In capture the ring domain takes the edges
that the chip applies to ``clk_ring``.

A switch is glitch free when no high or low phase at its output, or at any
register clock pin behind it, is shorter than the minimum pulse width of the
trees (Sizes and margins, Minimum clock pulse width).

Every other flop is a scan flop (SDFH, no asynchronous reset) on one of eight
chains balanced in length. A chain stays within one clock domain or crosses
with a lockup latch, and no chain ends on the first stage of a synchronizer.
The scan ports stand in the RTL with ``scan_out`` tied low until the chains are
stitched.

Leaving test mode
~~~~~~~~~~~~~~~~~

The enable flop of the ring side takes ``~test_mode`` directly, beside the
synchronized ``~scan_en``. When ``test_mode`` falls, the flop is set at the
first clk_ring rise after the fall, and the second rise is the first that
passes the ring clock. This holds whatever ``scan_en`` does:

- If ``scan_en`` falls with ``test_mode``, the ring clock starts at the second
  ring rise, two ring cycles before the synchronized ``scan_en`` would open
  it.
- If ``scan_en`` stays high, the ring clock still starts at the second ring
  rise, and the later fall of ``scan_en`` changes nothing.
- If ``scan_en`` has been low for at least three ring cycles (test mode left
  from capture), the ring side is already open and no ring edge is lost.

The port-clock gate of each controller opens in the same way, at the second
rise of its port clock after ``test_mode`` falls, because ``fast_open`` takes
``~test_mode`` directly too. The scan gates close when ``test_mode`` falls, or
at the next fall of scan_clk if it is high. scan_clk must therefore be low
when ``test_mode`` falls and stay low, or its last pulse can run into the first
pulse of the port clock.

Resets
------

Each reset is asynchronous at its pin, passes a two-flop reset synchronizer in
its own domain and is used synchronously. In shift and capture the pin acts
directly, without the synchronizer, so the test patterns control the resets.
No port accepts a transfer while the logic behind it is in reset. The minimum length is 16 cycles of the reset's
own clock with that clock running (Buteo-RTE interface, Resets), and the
derivation is given under Sizes and margins.

``rst_link_n`` clears the ingress input register and the link side of the FIFO
flush handshake. The link side raises its flush request, the core side stops
reading and acknowledges, and only then are both pointers reset. ``in_ready``
stays low until both sides are out of reset and the flush is done, and
``STATUS.link_up`` is set then.

``rst_core_n`` clears the core side: the FIFO read side (through the same
flush handshake), the L0 to L7 valid bits, dispatch state (age counters,
credits, drain mirror, hold counter, and at two or three lanes the position
within the L0 beat and the carried slots), the event table and its lane copies,
the scan position, the replay queue pointers, the egress buffer and output
register, the CSR registers and the core side of the ring handshake. The
route tables keep their contents. On release the block clears every health
bit in every copy, 64 words in 64 cycles, and then sets ``STATUS.ready``.
``CTRL.enable`` is 0 after the reset, so no head is dispatched until the
manager has rewritten its routes and set it.

``rst_ring_n`` clears the ring node's frame registers and the ring side of the
handshake. An open access is dropped without a response.

The ring side sends its reset flag, a register of its synchronized reset, to
the core with the request toggle. The ring side clears its toggle only while
both its reset and the flag are high, and takes no request while either is
high, so the toggle and the flag never change at the same ring edge and the
core samples only states that the ring side has held. The request fields are
never reset. They change only when a request is taken, and the core loads
them in the first cycle in which it sees the toggle. In every cycle of a core
reset, and in every cycle in which it sees the ring's flag, the core copies
the request toggle into its acknowledge toggle. The synchronizer flops have
no reset, so they follow the other side through a reset of their own. A
core reset therefore answers an open access at once, a ring reset leaves
both toggles at 0, and no order or overlap of the two resets leaves the
toggles unequal, so a reset never starts or repeats an access. An access
that is open in the core when it sees the ring's flag is withdrawn. It runs
to its end but is never acknowledged, even when a request taken after the
ring reset brings the toggle back to the access's own value, so that request
is performed in turn. The clock controllers have no reset.

The resets may be asserted and released together, in any order and with any
overlap. A FIFO side that is in reset counts as stopped and acknowledges the
other side's flush at once, so the flush ends after the later of the two
releases.

Crossings
---------

======================================= ========================================
Crossing                                Scheme
======================================= ========================================
FIFO write pointer, link to core        Gray code, two-flop synchronizer
FIFO read pointer, core to link         Gray code, two-flop synchronizer
FIFO data                               macro written on clk_link and read on
                                        clk_core, read only below the
                                        synchronized write pointer
FIFO flush request and acknowledge      level handshake, two-flop synchronizers;
                                        the core side's two bits are one state
                                        that steps in a Gray code
ring request and response               toggle handshake, two-flop
                                        synchronizers, data held stable until
                                        the toggle is seen
resets and peer resets                  reset synchronizers
scan_en into each controller            two-flop synchronizer in the controller
======================================= ========================================

Each asynchronous path is bounded with ``set_max_delay -ignore_clock_latency``
and has ``set_false_path -hold``. Held data and single levels are bounded to
one clk_core period (709 ps), so held data is stable well before the toggle
that qualifies it. The two Gray pointers and the core side's flush state can
change in successive cycles of their clock, so they are bounded to half a
clk_core period (354 ps). With the skews of the two clocks (under 60 ps on
clk_core and 30 ps on clk_link) their bits then spread by less than one core
cycle, and each destination sample sees at most one change. In ``capture`` a crossing is
excluded only where it passes through one of these synchronizers, and every
exclusion carries its reason in the constraints.

Sizes and margins
-----------------

Minimum clock pulse width
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees drive SDFH flops (x1 to x4, LVT and SLVT), ICGx1 clock gates,
two DLL lockup latches and the SRAM macros. At SS the ``min_pulse_width``
tables of the flops, gates and latches depend on the slew at the clock pin and
on the state of the data pins. We take the worst state of every cell:

================ ============================================================
Slew at CLK      Minimum pulse width at SS, worst of all cells the trees drive
================ ============================================================
up to 40 ps      68.0 ps (high phase of the LVT SDFHx3)
80 ps            80.6 ps, every cell
160 ps           161.1 ps, every cell
================ ============================================================

From 80 ps on, every table lies 0.7% above the slew itself. The macros'
views set no minimum pulse width. Run 7's clock tree check found at most 95.8 ps of slew at
SS on any pin of the trees (an ICG clock pin in lane 3), which needs 96.5 ps.
We take **100 ps** as the minimum pulse width of the trees. It holds as long
as no tree pin sees more than 99 ps of slew at SS. Half a clk_core period
(354.5 ps) is 3.5 times as long, so a correct switch meets it by far and a
shorter phase can only come from a glitch.

Egress buffer depth
~~~~~~~~~~~~~~~~~~~

Dispatch takes a credit for each output beat and gets it back when the
crossbar has taken that beat, or when the beat leaves the buffer head
unsent because all its heads were dropped (Egress). The loop counts every cycle that a credit is
held, from the decision in cycle 0:

- cycles 1 to 7: L1 to L7,
- end of cycle 7: with the buffer empty, L7 loads the output register
  directly, so ``out_valid`` is high in cycle 8,
- end of cycle 8: ``out_ready`` takes the beat, and the same edge updates the
  credit count and the registered credit flag,
- cycle 9: dispatch can spend the credit again.

A credit is therefore held for 9 decision cycles, and one beat a cycle needs
9 credits.

**depth: 9 credits, 8 buffer entries plus the output register**

Each entry is LANES x 128 bits, 4,096 flops at four lanes, plus 512 in the
output register. After a stall the 8 buffered beats drain in cycles r to r+7.
The first freed credit is seen in r+1 and its beat reaches L7 in r+8, in time
for the output register, so no bubble follows the stall. Any register added to
the credit path adds one entry. The loop and the depth are the same at every
lane count, because the credit is per output beat.

Age counter and scan pass
~~~~~~~~~~~~~~~~~~~~~~~~~

A scan read waits at most 16 cycles for a lane. We count the pass from the
cycle n in which an event is accepted to the cycle in which ``evt_ready`` can
show its entry free:

- the event is in the pin register in n+1 and in the table in n+2, where it
  starts to request scan reads, so its first read is granted by n+17,
- its other 1,023 reads are granted at most 16 cycles apart, the last by
  n+17+16x1,023 = n+16,385,
- that read passes L1 to L4 and its clear is counted, and the event retires
  in n+16,392,
- ``evt_ready`` is registered and shows the entry free in n+16,393, which is
  11.6 us at 709 ps.

A route write stops scan reads from its request until 6 cycles after its
grant, and the scan age counter starts again from 0 after it. The write can
come one cycle before a read is due, wait 15 cycles for its own age counter,
hold scans for 6 more, and the read then waits 16 cycles again. The read due
in cycle g+16 then goes in g+15+15+7+15 = g+52, so each route write adds at
most 36 cycles to the pass. A route read takes every lane for one cycle and
adds at most 1. After a core reset no scan read goes before the health clear
has finished, so the count starts when ``STATUS.ready`` rises.

At four lanes a beat takes one core cycle. The link offers 1.0 beat per ns and
the core runs 1.41 cycles per ns, so at full link rate at least
1 - 1.0/1.41 = 29% of core cycles find the FIFO empty and every lane idle. One
scan read goes in each such cycle, so a pass takes about 1,024 / 0.29 = 3,500
cycles (2.5 us) while no resends are waiting. At two lanes a beat takes two
cycles (1.42 ns), more than the link period, so the FIFO stays full at full
link rate and only the age counter bounds the pass.

Replay queue threshold
~~~~~~~~~~~~~~~~~~~~~~

The queue takes at most one NAK a cycle and gives at most one resend a cycle.
At 96 of its 128 entries dispatch stops taking new beats, so every later NAK is
of a head already sent or of a resend, and the queue grows only in cycles in
which no resend can leave. The 32 entries above the threshold absorb one NAK a
cycle for 32 such cycles (``out_ready`` low and the credits spent) before
``nak_ready`` falls. A longer stall lowers ``nak_ready``, which is allowed
because ``out_ready`` never depends on it. A head is resent at most three
times, and a resend that is delivered or dropped leaves the queue for good, so
the queue drains even when every head fails. 96 is three quarters of the
queue, so the compare is small.

NAK_HOLD
~~~~~~~~

``NAK_HOLD`` = 64 is the crossbar's bound on the delay of a NAK after the
head's transfer on ``out_*``, counting only cycles with ``nak_ready`` high. A
flow stays draining until its newest resend has left and 64 such cycles have
passed, which is the last moment a NAK of that resend can arrive. A resend
dispatched in cycle d is in the output register in cycle d+8 at the earliest,
so its flow drains until about d+73. New heads of the flow, and the FIFO beats
behind them, wait that long. The workload run measures full rate without NAKs,
and the replay run measures order under them.

Reset length
~~~~~~~~~~~~

A reset must be captured by its own synchronizer and, as a peer reset, by the
synchronizer of each domain it must reach, at two edges of that domain's
clock. The flush and ring handshakes themselves may finish after the release,
because the readies stay low until they are done, so they do not set the
length. 16 cycles of the own clock cover each case:

============ ============= ======================================= ===========
Reset        16 cycles     Needed: two peer edges, two own cycles  Margin
============ ============= ======================================= ===========
rst_link_n   16.0 ns       core: 1.4 + 2.0 ns                      12.6 ns
rst_core_n   11.3 ns       ring: 8.0 + 1.4 ns                      1.9 ns
rst_ring_n   64.0 ns       core: 1.4 + 8.0 ns                      54.6 ns
============ ============= ======================================= ===========

Every register with a reset is cleared by the synchronized reset, which stays
asserted for at least 15 cycles of the own clock. The lane valid bits clear in
one cycle, so no pipeline needs more.

Outline
~~~~~~~

The macro areas come from the LEF sizes in the platform:

======================= ================ ======= ======== ==============
Macro                   Size (um)        um2     Count    um2 in all
======================= ================ ======= ======== ==============
``fakeram_256x128``     16.72 x 84.00    1,404.5 32       44,943
``fakeregfile_64x64``   8.36 x 28.00     234.1   12       2,809
``fakeregfile_128x64``  8.36 x 33.60     280.9   3        843
total                                            47       48,595
======================= ================ ======= ======== ==============

Utilization is planned for the routed layout, as cells, taps and macros over
the core. Synthesis gives 9,998 um2 of standard cells with their scan flops.
Repair, the clock trees and hold buffers grow that by a factor measured on the
last routed run, 1.19 on run 8a (11,898 um2). The floorplan script takes the
core for 63% from that grown area, the macros and the tap share, makes the
die 2:1 with the long edge south and rounds its height to a row, which is a
step of about 0.15 point of utilization. On run 8b the die is 446.04 x 223.02
um (99,476 um2, inside the goal of 102,300 um2), and the routed layout reads
63.6%. The own utilization check allows one point either way.

Timing budget at SS
~~~~~~~~~~~~~~~~~~~

Setup is met at SS (0.63 V, 100 C) with 5% OCV and the uncertainties of the
specification, 21 ps on clk_core and 30 ps on clk_link. Hold is met at FF with
8 ps. The SRAM budgets take the access as 240 ps, which is 218 ps with a 10%
derate on a typical-only view.

============ ================================================= ==========
Path         Budget                                            ps of 709
============ ================================================= ==========
FIFO to L0   240 SRAM + 40 wire + 25 setup + 21 uncertainty    326
L0 to L1     head bits, drain mirror of four flows, credit,    450 est.
             queue count and age counters, about 10 levels
L1 to L2     up to 350 um of buffered wire across the macros   450 est.
L2 to L3     240 SRAM + 40 wire + 90 bank select + 110         526
             equality + 25 setup + 21 uncertainty
L3 to L4     prefix reduction for four events, health mask     460 est.
             with forwarding, four-way priority, 64-bit
             select, about 9 levels
L4 to L5     stamp into the head                               250 est.
L5 to L6     up to 350 um of buffered wire across the macros   450 est.
L6 to L7     slot placement into the egress register           250 est.
L7 to output buffer write, nine-way read select of 512 bits    380 est.
             and the output register's multiplexer
============ ================================================= ==========

Closing on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's repairs run on estimated wires. A last stage repairs setup and
hold on the extracted wires of the routed database and routes its changes,
aiming at 10 ps of setup and 3 ps of hold. It times the flow's constraints and
the shift mode's. In shift, the paths between clock domains, which the
functional modes leave to their synchronizers, are paths on one clock with a
hold check, and the flow's extraction reads a clock tree about 2% faster than
sign-off's, so the shift mode takes a 7% late clock derate there in place of
5%.

The same stage first puts a buffer at the pin of every data input whose
loads lie more than 30 um away (32 inputs on run 9c: 25 ring data inputs,
five NAK data and two event prefix inputs), so that each port net is short.
The timing model handed to the top holds a port as a lumped pin load, and on
run 8 the ring data inputs, whose first gates stood up to 100 um in from the
west edge, read hold up to 5.3 ps better in the model than in flat timing.
The buffers go in on the routed database with every other cell held, and
only the nets that they change are routed again: inserted with the clock
tree instead, they changed the signal routes around the tree, and the router
took some tree nets round longer ways (run 9b, 9 ps more insertion). Global
routing gives M6 its full capacity, since the last edge over its adjusted
capacity on run 8b lay on M6 with free tracks (run record "Global-route
overflow, port buffers and the clock aims").

Three steps keep release 1.3's layout routable and under its hold buffer
limit (runs/closure_4.rst):

- Ties that drive only macro pins are fixed where detailed placement leaves
  them, and one that stands beyond the far edge of its macro first moves to
  the pin edge. With the spare cells in, the tie of the east replay macro's
  ``wmask_in[0]`` came to stand east of the macro after the tree, and its
  route round to the west pin edge shorted the macro's M4 supply stripe.
- Nets that the detailed router leaves with violations lose their wires and
  are routed again with another seed of the router. The pin ends of the east
  replay macro still take a short now and then, on whichever net reaches
  them.
- Timing repair at global route mends setup only. Hold is left to the routed
  ECO, which repairs it on extracted wires and only at ends under the margin.
  Global route takes 12% of M2 and 18% of M3 for the detailed router, since
  the first runs of release 1.3 left one edge of each a track over.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not enter them but the skew does. Each ready that the
block drives takes the larger stated delay of its neighbour.

===================== ========== ========= ============================== ======
Ports                 Clock      External  Budget inside the block        ps
===================== ========== ========= ============================== ======
``in_valid``,         clk_link   450 in    1000 - 450 - 30, pin to input  520
``in_data``                                register
``in_ready``          clk_link   450 out   1000 - 450 - 30                520
``evt_*`` inputs      clk_core   285 in    709 - 285 - 21, registered at  403
                                           the pin
``evt_ready``         clk_core   285 out   709 - 285 - 21                 403
``nak_valid``,        clk_core   320 in    709 - 320 - 21, registered at  368
``nak_data``                               the pin
``nak_ready``         clk_core   355 out   709 - 355 - 21                 333
``out_ready``         clk_core   355 in    709 - 355 - 21, to the output  333
                                           data selects, read pointer,
                                           valid and credits
``out_valid``,        clk_core   355 out   709 - 355 - 21, from the       333
``out_data``                               output register
``ring_in_*``,        clk_ring   1600      4000 - 1600 - 120              2280
``ring_out_*``
``scan_in``,          scan_clk   3000      10000 - 3000 - 300             6700
``scan_en``,
``scan_out``
===================== ========== ========= ============================== ======

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion must stay within 380 ps from pin to flop, controller included, to
match the crossbar's clk_core tree, and skew within 60 ps in each domain. We
aim at 350 ps and 50 ps at SS in func, capture and shift, which leaves room
for the changes of the routed ECO. The farthest sinks (egress and replay at
the south-east, ingress at the south-west) lie about 440 um from the clock
pins at the top of the spine, and no buffer can sit over the lane macros.

The trees are built in this order:

- Both controllers and the ring clock mux stand in a fence of four rows right
  under the clock pins (flow/clock_floorplan.tcl). Each port then drives its
  controller's gate and its few controller flops directly, and the buffer
  that the tree builder puts on each port net is taken out after the tree is
  built (flow/cts_repair.tcl). The controller's fast gate and OR are sized
  SLVT by repair, and the routed ECO gives the core controller's scan gate
  the fast gate's cell and a place beside the OR.
- The tree builder builds each tree from the controller's OR output with
  SLVT buffers (BUFx12, BUFx16f, BUFx24) at every level and a skew bound of
  40 ps. Its upper nets take the builder's rule of double spacing. The
  leaves aim at 45 ps of slew and drive at most 64 register clock pins each.
  Each SRAM clock pin hangs on the register tree behind its own clock gate
  (Memories), which the builder balances like the bank gates.
- The builder may copy a bank clock gate of the RTL next to each group of its
  registers (about 560 copies in clk_core), the sixteen output gates
  included, since no enable comes from a port (Egress). It sizes each copy
  by its load from ICGx1 to ICGx5, and every gate and copy then takes the
  SLVT cell of its size. With ICGx1 alone, a copy driving some 30 registers
  took 50 to 60 ps at SS, and the builder padded the ungated branches to
  match (runs/closure_5.rst).
- Each port also clocks its controller's own flops, which the builder
  balances with the tree through a chain of buffers from the port. The
  chain keeps the delay of its cells while the tree routes faster than the
  builder's estimate, so on trial 13a the link controller's seven flops sat
  at 333.4 ps at SS against 291.4 ps for the latest other register and set
  clk_link's skew at 55.3 ps. The routed ECO reads each clock's arrivals on
  its extracted wires and takes buffers out of the top of each chain while
  that narrows the clock's spread (flow/eco.tcl).
- The routed ECO then gives the LVT cell of the same footprint to each leaf
  driver of clk_core whose registers all arrive more than 47 ps before the
  latest sink and none within 12 ps of it (flow/clock_skew.tcl). A few
  small groups behind strong copies came 10 to 15 ps before the rest, and
  the swap delays them by a few ps without a new wire.
- The scan chains are ordered again leaf by leaf on the built tree (see
  Hold below).

On run 8b the latest clk_core sinks sit about 12 levels from the pin. A
typical path of that run at SS splits as follows:

======================================================= ======
Part                                                    ps
======================================================= ======
pin to the controller output (fast gate and OR)         49
root and three levels down to the bank gates            168
bank clock gate                                         41
the gate's own buffers and leaf                         74
total, from the pin                                     332
======================================================= ======

Branches with a longer way to their gate reach 362.2 ps in func and capture
and 373.1 ps in shift, whose scan gate is an LVT cell, with 48.3 and 53.6 ps
of skew (run 8b); run 9c, whose placement and tree are run 8b's, measures
362.4 ps and 49.3 ps in func and capture, 373.0 ps and 53.5 ps in shift, and
59.2 ps of skew on clk_link. With the macro clock gates of release 1.2, run
10 measures 371.6 ps and 43.3 ps in func and capture, 374.0 ps and 43.3 ps
in shift, and 30.6 ps of skew on clk_link (runs/closure_3.rst). Two changes
keep it there: the die stays at release 1.1's outline, since the die sized
from the new cell area gave a tree one level deeper, and the routed ECO gives
the core controller's scan gate the fast gate's SLVT cell and a place beside
the OR. The insertion aim is missed by these figures and the skew aim is met,
while the limits of 380 and 60 ps are met. Release 1.3 (run 11) adds the
spare cells and cuts the hold buffers, and its placement put the output
registers of some output gates, such as ``u_egress.g_out[3]`` and
``g_out[7]``, 130 to 200 um (along x and y) from their gate, which stands
with the other output gates beside ``out_ready``. With those gates as SLVT cells
it measures 376.4 ps and 51.0 ps in func and capture, 377.9 ps and 51.0 ps
in shift, and 51.0 ps of skew on clk_link, so the skew aim is missed again
by 1 ps (runs/closure_4.rst). Release 2.0 (run 13) frees the output
gates and sizes the gate copies by load, and measures 348.3 ps and 47.1 ps
in func and capture, 348.9 ps and 47.1 ps in shift, 23.7 ps of skew on
clk_link and 9.8 ps on clk_ring, which meets every aim
(runs/closure_5.rst). In shift every domain runs on scan_clk, so the skew
limit and aim hold across the core, link and ring trees. The link tree is
the shallowest, and on run 14 its FIFO write clocks came 69.8 ps before the
latest core register in shift at SS. The routed ECO therefore puts buffers
between the link controller's scan gate and its OR, which only scan_clk
passes, one at a time until the earliest link sink is within 44 ps of the
latest other sink at SS on the ECO's extraction (flow/eco.tcl). Release
2.1 (run 15) takes two, and measures 343.4 ps and 46.6 ps in func and
capture, 344.2 ps and 46.6 ps in shift (41.3 ps at FF), 32.7 ps of skew on
clk_link and 20.6 ps on clk_ring (runs/closure_7.rst). Release 2.2 (run 17)
takes none, because its link sinks already lie within the core tree's
spread, and measures 352.7 ps and 45.5 ps in func and capture, 352.1 ps and
45.5 ps in shift (38.3 ps at FF), 25.0 ps on clk_link and 11.6 ps on
clk_ring. Its latest clk_core sinks, lane 2's dispatch lane-op registers,
miss the insertion aim by 2.7 ps, which signoff/pending lists. The link port
registers then clock about 28 ps later in shift while the shift budget of
their inputs still counts from scan_clk's mean arrival, so the ECO's hold
repair adds about 480 buffers on ``in_*`` and at the link synchronizers. The own clock-tree check reports each aim at SS
beside its limit. Every clock buffer is SLVT, about 1% of the cells,
inside the 25% SLVT limit, and the flops are LVT. The same tree serves func
and capture, since the controller is in the functional path.

We tried three changes that did not stay (run record "Hold buffers, clock
structure and outline"): trunk and branch nets on M6 and M7 at double width
and spacing, evened out again by the tree builder (370.5 ps and 56.7 ps, and
64.5 ps of skew in shift); the builder's own settings for cluster size and
diameter, buffer distance, skew bound and leaf slew on two placements, none of
which came under the plain setting; and the tree evened out again on the
routed layout, which brought clk_link skew from 59.2 to 30.3 ps but raised
shift skew to 61.7 ps. The builder's result also moves with the placement:
with otherwise equal settings, a die 1 um wider with the replay macros
mirrored (run 8e) gave a tree two levels deeper and 390.8 ps. The routed
tree moves with the signal routes as well: on run 9b, with the same tree,
changed routes around it took one clk_core net from 160 to 174 um and its
leaf 15 ps later, and scan_clk to 382.3 ps in shift.

Designed trunk
^^^^^^^^^^^^^^

For release 1.3 we designed a clk_core trunk from the floorplan and built it
on run 10's placement, to take the top of the tree out of the builder's hands.
It did not meet the aims, and the builder's own tree stays (see the last
paragraph). The design and its budget are kept here, because they show what
limits the insertion delay.

The trunk starts at the core controller's OR under the clock pins and runs
down the spine to a centre buffer at the arm height, halfway between the tier
channel and the south band (y 76 um). From there one arm runs west to the gap
between lanes 0 and 1 and one east to the gap between lanes 2 and 3, each 117
um from the centre. Each arm buffer drives four taps, one in the tier channel
at the middle of each of its two tiles and one in the south band under each
tile, all 106 um away, so every arm tap is equally far from the centre. A
spine buffer beside the centre drives taps in the spine at the tier channel,
the arm height and the south band, one stage from the centre like the arm
taps. The script finds every place from the route macros, the core and the
controller fence, puts each buffer (BUFx24, SLVT) on the nearest free site,
fixes it and gives the trunk nets a rule of double width and spacing on M5
to M7. Every load of the OR moves to the nearest tap, and the builder builds
from the taps down. scan_clk reaches the same OR through the scan gate, so
shift uses the same trunk, but no trial measured shift. clk_link and clk_ring keep their builder trees,
which stay far inside their limits (278.8 ps and 30.6 ps of skew on clk_link,
run 10).

The budget below aims at 350 ps from the pin at SS. A BUFx24 takes 28 to 37
ps at SS and its wire 7 to 20 ps more (trial T3). The budget gives each
trunk stage 37 ps, and the taps must reach their bank gates in two levels.

========================================== ========= ==================
Part                                       Budget    Trial T4, routed
========================================== ========= ==================
pin to the controller's OR input           34        33.6
OR and the spine to the centre buffer      40        72.4
centre buffer and arm                      37        46.4 to 54.2
arm buffer and tap wire                    37        54.8 to 60.0
tap and builder levels to the bank gate    90        35 to 214 (63)
bank gate, its buffers and leaf            110       17 to 175 (122)
total, same stages at every tap            348       327.1 to 424.4
========================================== ========= ==================

The figures of trial T4 are arrivals at SS under the func constraints,
derates included, with medians in brackets and the total as the range of the
taps' latest sinks. They read 14.8 ps more than the own
clock-tree check on run 10 (386.4 against 371.6 ps). Three things broke the
budget:

- The OR2x6 of the controller drives the 145 um of the spine slowly (72.4
  ps from the OR input to the centre buffer). T3, with a spine buffer right
  after the OR, took 68.8 ps for the same part, so neither arrangement comes
  near the 40 ps of the budget.
- Each arm buffer drives four taps 106 um away, which see up to 72 ps of
  slew (T3).
- The bank gates' registers are spread over whole units. Below a fixed tap
  the builder copies a gate next to each group of its registers, but every
  copy stays on that tap, so the egress and spine taps drove 1,652 and 6,126
  sinks.

The builder also does not even out fixed taps against each other. With the
trunk nets fixed, skew was 130 to 180 ps. With only the buffers fixed (T5)
it evened the taps out to 40.4 ps, but every sink then waited for the latest
tap, 384.3 to 424.7 ps at the tree against 366.1 to 402.9 ps for its own tree
on the same placement. With 15 taps (T6) the arms drove six taps each and
the tree came out at 392.5 to 441.6 ps. The builder's own tree reaches its
fourth level at 175 ps on run 10, against 207 to 220 ps for our arm taps,
because it puts its first buffer 55 um below the OR and keeps the OR's wire
short. runs/clock_trunk_1.rst gives the six trials.

Release 1.3 therefore kept the builder's tree with the outline pinned. A
trunk that meets 350 ps would need at least a path from the OR to the centre
buffer well under T3's 68.8 ps, arm buffers that drive two taps each, spine
taps delayed to meet the arm taps, and bank gates copied per tap before the
tree is built. The copies change the netlist that equivalence reads, and no budget yet
shows that these changes reach 350 ps. Design review rows P7 to P13 list
what the trials left open. With the output gates free, trial 13e built the
trunk again on release 2.0's placement and came out at 455.4 ps at the tree
against 417.0 ps for the builder's tree with the same gate cells, so release
2.0 keeps the builder's tree too (runs/closure_5.rst).

The second placement, the die that the floorplan script sizes one row
taller and 0.54 um wider, reached 439.1 ps at global route on release 1.3
against 409.9 ps on the pinned outline (run 11f, both in the flow's own
report). With the gate copies sized by load, the same die on release 2.0
measures 352.2 ps in the own check with release 2.0's flow (trial 13k),
against 348.3 ps on the pinned outline (run 13), 3.9 ps apart. The outline
stays pinned for the chip's floorplan, not for the tree.

Hold
~~~~

Hold is repaired after the tree, at global route and on the routed layout,
each time to 3 ps at FF. On run 7 the flow's routed hold and sign-off's
differed by 0.4 ps (+6.7 against +6.3 ps), so 3 ps covers that gap with room
for it to vary. The chains are stitched by location before the tree exists,
so neighbours often hung on different leaves, and their skew then entered
each scan hop's hold check. After the tree the flops of each run of one
domain are taken leaf by leaf, which left 1,533 hops between leaves of 16,777
(12,155 before) and cut the hold buffers on scan inputs from 18,476 to about
1,500. Most of the rest serve short functional paths between leaves and the
link inputs, whose hold budget is zero at the mean clock arrival.

The routed layout may carry at most 10,000 hold buffers, which the own check
``check-hold-buffers`` counts by class. Run 10 carried 13,348, and 5,111 of
them were needed by no hold check of func, capture or shift at FF
(runs/hold_1.rst). About 930 of those came from the 3 ps margins and at
most 5 from the free ``test_mode`` and ``scan_en`` of the flow's
constraints. The other 4,180 came from the repair itself, which also pads
ends that already meet the margin. Each hold repair of the flow now mends
only the ends under the margin, and the margin stays at 3 ps.

IR drop
~~~~~~~

The grid uses M1 and M2 rails and M5, M6 and M7 straps, and is fed over its M7
straps. The macros take their supply on M4 pins, which the M5 straps reach
over the macro bodies. Static drop must stay within 3% on each rail, 21 mV at
the 0.7 V nominal supply.

============================ ===== ======== =========
Macro                        Count mW each  mW
============================ ===== ======== =========
``fakeram_256x128``          32    2.0      64.0
``fakeregfile_128x64``       3     1.0      3.0
``fakeregfile_64x64``        12    0.8      9.6
total                        47             76.6
============================ ===== ======== =========

Each lane tile draws 16.8 mW of macro power (24 mA) in about 91 x 178 um,
which makes the lane tiles the densest load. On the workload at TT the
standard cells draw 19.6 mW on release 1.1 (signoff-7) and 18.8 mW on
release 1.2 (signoff-8), where the drop is 1.61% on VDD. We divide the 21 mV per rail into
about 7 mV in the M7 straps from the feed to the tile, 7 mV in M5 and M6 and
7 mV in the rails and vias (est.). The block is one level, so the whole 3% is
its own.

Floorplan
---------

Four lanes
~~~~~~~~~~

The core is 441.7 x 218.7 um on run 8b, inside a die of 446.04 x 223.02 um.
It has two bands.

- The north band holds the four lane tiles, lane 0 at the west. A lane tile is
  two tiers of two bank pairs with a 10 um channel between the tiers for the
  lane logic, about 91 x 178 um. The two macros of a bank pair are placed
  unrotated, one mirrored, so that they face one common pin channel of about
  12 um (the pins are on the left edge in M4). The health macro of each lane
  stands in the south band under the middle of its tile.
- A vertical spine of about 28 um between lanes 1 and 2 carries the clock
  trunk, the event bus and the scanner. The clock pins enter at its top.
- The south band, about 40 um deep, holds from west to east the ingress
  registers, the eight FIFO macros, dispatch, the egress buffer and output
  registers, and the replay and flow-state macros beside the NAK pins. Ring
  logic sits at the west and east ends of the band. Placement spreads the
  egress registers up the spine and between lanes 2 and 3 as well
  (runs/place_units.png).

The macros block M1 to M4 only. Beat fan-out and stamped heads cross the lane
tiles on M5 to M7. The bands leave 221 - 40 - 178 = 3 um of height, so the
script places the lane tiles from the north edge and gives the rest to the
south band. The lane logic fills the tier channel and spreads into the pin
channels. Its density is checked at the first placement.

Pins
~~~~

About 1,160 pins sit on the south edge, on the vertical layer M5. Every
bus is placed in ascending bit order from west to east, with its valid and
ready pins at its east end. doc/pin_order.csv gives every pin with its edge,
layer and position, generated from the routed layout.

=============== =========== ========================================== ========
Edge            Ports       Position                                   Pitch
=============== =========== ========================================== ========
south, west     ``in_*``    west half, 514 pins                        0.43 um
south, east     ``out_*``   east half, from its west end, 514 pins     0.34 um
south, east     ``nak_*``   east of ``out_*``, 130 pins                0.34 um
north           clocks,     at the top of the spine
                resets
north           ``evt_*``   east of the clock pins, ascending west to
                            east
north           test ports  ``scan_in``, ``scan_out``, ``scan_en``
                            and ``test_mode``, west of the clock pins
west            ring in     ``ring_in_*``, south end, bit 0 southmost
east            ring out    ``ring_out_*``, south end, bit 0 southmost
=============== =========== ========================================== ========

Spare cells
~~~~~~~~~~~

Nine groups of spare cells are kept for metal-only ECOs, about 1% of the
standard-cell area. One group stands in the tier channel of each lane tile,
one in the spine and one beside each of dispatch, egress, replay and the CSR
logic. Every group holds the same LVT cells, enough for a few gates of
logic, a mux (AO22 with an inverter on the select) and a register bit:

===================== ===== ==========================================
Cell                  Count Use
===================== ===== ==========================================
``SDFHx1``            12    register bit, on the scan chains
``INVx1``, ``INVx2``  12, 4 inversion, mux select
``BUFx2``             8     repair of a long new net
``NAND2x1``           12    logic
``NOR2x1``            12    logic
``AOI21x1``           8     logic
``OAI21x1``           8     logic
``AOI22x1``           8     logic
``OAI22x1``           8     logic
``AO22x1``            8     mux
``XOR2x1``            2     compare, parity
``TIELOx1``           8     ties of the group's inputs, one a row
``TIEHIx1``           1     unloaded, a constant 1 for the ECO
===================== ===== ==========================================

A group takes 111 cells and 13.81 um2, so the nine take 999 cells and
124.3 um2, 1.02% of the 12,159 um2 of cell area of run 10. None of these
cells is on the flow's dont-use list, and the insertion stops on one that
is. SLVT is kept for late paths and clock trees.

The places follow the floorplan's objects, never fixed coordinates. A lane
group is centred in the tier channel of its tile, which is the box of the
lane's route macros. The spine group is centred in the strip between the two
middle tiles, from their foot up to the clock-controller fence. A unit group
stands on the unit cell nearest the median of the unit's cells
(``u_dispatch.*`` and so on) as global placement has left them. The groups
are added by the stitching hook after global placement and before the
chains are built. Detailed placement then legalizes them with the rest.

Every input of a gate is tied low through the row's TIELO, and every output
is left open. The gates, the ties and the tie nets are dont_touch, so that
repair neither removes nor resizes them. The flops are not, because the tree
builder stops at a dont_touch flop. Repair may therefore size a spare flop,
and the floorplan check counts a flop at any drive strength.

A spare flop is treated as a working scan flop of clk_core. Its clock pin
hangs on the ungated clk_core root, the output of the core controller's OR,
so that the tree builder takes it as a sink, its data pin is tied low, and
the stitching puts it on a chain by its place like every other flop. We
chose this because a flop with a tied clock is an unclocked register for
the timer, whose data pin is then an unconstrained endpoint, and a flop off
the chains would need its own scan ties and an exception in the scan flush.
On a chain it is shifted and flushed like the rest, and an ECO that uses it
keeps its clock and its chain place and only takes the data pin off the
tie. The 108 spare flops add one clk_core sink each, and about 13 flops to
every chain.

Two and three lanes
~~~~~~~~~~~~~~~~~~~

The same derivation at other lane counts gives these cores, with cells scaled
from the estimate above (more than a third of the cells go at two lanes):

====== ======= =========== ========== ============== ===================
Lanes  Macros  Macro um2   Cell um2   Core um2       Core (est.)
====== ======= =========== ========== ============== ===================
4      47      48,595      12,202     96,604         441.7 x 218.7 um
                           (run 8b)   (run 8b)       (run 8b)
3      38      37,125      10,850     76,200         390 x 195 um
2      29      25,655      8,700      54,500         330 x 165 um
====== ======= =========== ========== ============== ===================

At three lanes two tiers of 84 um macros leave a south band of about 17 um,
below the 28 um FIFO and 33.6 um replay macros. The lane tiles stay as at four
lanes and take about 330 um of width with the spine. The FIFO macros then move
into the north band at its west end in two columns of four, and the replay and
flow-state macros at its east end in one column. The south band keeps the port
registers, dispatch, egress and replay logic, at a density that the first
placement must confirm.

At two lanes the north band is about 330 x 125 um and two tiers (178 um) do not
fit. The route macros turn R90, so that their pins lie along a long edge and
are reached from M5 over the macro bodies. A bank pair then needs a channel of
only about 4 um (est.), and the pairs form three rows of three slots,
252 x 112 um. Lane 0 takes the west column and lane 1 the east column. The
middle column holds bank 3 of each lane at its north and south ends, with the
two health macros between them. The spine runs in the 78 um strip between the
west and middle columns, and the lane logic sits in that strip and in the
13 um left between the rows. With the 12 um channel of the unrotated tiles
only six pair slots would fit.

The floorplan script checks that its arrangement fits before placement and
stops if it does not.

Rules settled by review
-----------------------

These rules stand in Buteo-RTE interface. Each one closes a failing case from
the review of this plan (see Buteo-RTE design review).

- A flow stays draining until its newest resend has left on ``out_*`` and
  ``NAK_HOLD`` further cycles with ``nak_ready`` high have passed (Buteo-RTE
  interface, NAK return and replay). A flow released earlier lets new heads
  overtake a resend whose NAK is still on its way.
- A route write waits until no scan read or clear is outstanding, and no scan
  read starts until the write's health bits are written (Buteo-RTE interface,
  Where requests meet). Otherwise a clear computed from the old stack can
  disable the new stack just written.
- Route-write health bits are written at the write's L4, so that forwarding
  gives them only to lookups dispatched after the write (Buteo-RTE interface,
  Where requests meet). A lookup that read the old stack must not see the new
  stack's health bit.
- After a core reset every health bit is cleared, and no head is dispatched
  until the manager has set ``CTRL.enable`` (Buteo-RTE interface, Registers).
  The reset discards the pending events whose clears would have caught stale
  health bits.
- ``out_ready`` never depends on ``nak_ready``, and with 96 or more entries in
  the replay queue dispatch takes no new beats and sends only resends
  (Buteo-RTE interface, Output beats and NAK return and replay). Without both, a full queue and the
  crossbar can wait on each other for ever.

Verification plan
-----------------

The testbench is self-checking and written from Buteo-RTE interface, with a
reference model that predicts every output beat, counter and ring response.
It runs on the RTL and on the netlists. Each run below is a test of its own.

================ ==================================================================
Run              Stimulus and checks
================ ==================================================================
``workload``     four-head beats at full link rate with ``out_ready`` high, then an
                 ``out_ready`` stall with the FIFO full. Reports
                 ``bench_lookup_rate_pct`` (at least 100) and
                 ``bench_lookup_latency_cycles`` (at most 8), and gives the activity
                 for power.
``random``       random slots, flows, destinations and ``out_ready``, with NAKs,
                 events and ring accesses. Every head leaves once, in order per
                 flow, with the route the reference model picks.
``replay``       NAKs of new heads and of resends, NAKs on rank 3, late NAKs
                 at ``NAK_HOLD`` - 1 cycles, and two NAKs of one flow in
                 consecutive cycles. Checks order per flow and
                 ``DROP_RESEND``. A flow NAKed once every 400 cycles, and
                 then each of the 256 flows, must send its next head in the
                 first cycle that ``NAK_HOLD`` allows, and a resend held on
                 ``out_data`` with a dropped resend's empty beat behind it
                 keeps its flow draining.
``events``       events during lookups at L4 = n+1 and n+2, route writes behind
                 the scan position while an event is pending, route writes
                 meeting scan reads, and a burst of route writes into a health
                 word whose destinations every lane is looking up. Lane assertions: no scan clear and route-write
                 health write on one word in one cycle, and a lookup never takes
                 health bits from a later route write.
``ring``         reads and writes of every register, requests while one is open,
                 route writes and reads, frames for other nodes. Every empty
                 outgoing frame must be all zeros.
``reset_core``   core reset alone in mid-traffic, during a scan, after an odd
                 number of ring accesses, then an access in the first cycle after
                 it. Checks that stale health bits never route a head, and that
                 a ``ROUTE_CMD`` write met by a core reset answers ``done`` at 1
                 exactly when the table word changed.
``reset_link``   link reset alone in every cycle of a pointer transfer, and at
                 two or three lanes while a beat is partly issued.
``reset_ring``   ring reset alone with an access open.
``reset_all``    all three resets together with random overlap, and the core
                 reset swept across the link flush. It begins in test mode:
                 captures with the resets held, then three captures with an
                 event offered at every edge, which must see exactly two core
                 edges each, and a ring frame in each capture.
``saturate``     full traffic with events and NAKs, every head NAKed,
                 ``out_ready`` random. Every event retires within 16,784 cycles
                 of its acceptance as the status reads see it, every resend
                 leaves, and the queue never deadlocks when full.
``backtoback``   transfers on every valid/ready input at one below full.
================ ==================================================================

Every reset run holds each reset for exactly its minimum length, starts from a
random state of the flops, and ends with an access in the first cycle in which
the ready is high.

Every run also goes at two and at three lanes on the RTL (``make
check-bench-lanes`` with ``BENCH_LANES`` 2 or 3, both in CI): a SystemVerilog
configuration sets LANES on the design's instance and
the testbench reads the lane count from ``ID``. The crossings that a
simulation without delays cannot upset have unit benches
(``make check-crossing-units``, in CI). ``ingress`` and ``beat_fifo`` meet a
core reset at the end of a link flush with the core wait bit 300 ps behind
the acknowledge, and the read pointer's bits spread by the bound of the
constraints plus 84 ps of clock skew. ``csr`` and ``ring_node`` meet a core
reset swept across the acknowledge with one data bit 600 ps late
(``answer``). In ``reset_overlap`` they meet ring and core resets of minimum
length swept across each other in every order, with either bit of the ring's
toggle and flag 300 or 600 ps late, with and without an access open, and
then an access that must be performed exactly once. The same run holds a
route write open across a ring reset and sends a request right after it,
which must be performed and answered on its own. With a
709 ps bound the read-pointer run samples values that the core side never
held, but in simulation no beat is ever admitted into a full FIFO, so the
run judges the samples rather than an overwrite.

The controller bench simulates both clock controllers and the ring clock mux
from a random start of their own flops. It counts pulses at the unit's output
and at a register clock pin behind it, which on the routed netlist sits
behind the buffers of the tree. It checks exactly two full-rate pulses per
capture (ring edges from the fourth ring rise in capture for the ring mux),
none of the port clock in shift, and the first port-clock pulse on the second
port rise after ``test_mode`` falls. No phase may be shorter than the minimum
pulse width of the trees, nor shorter than half the port period. Mode changes
(``test_mode`` and ``scan_en`` together and alone, in both directions) are
swept in 36 steps over the port period and over the scan period. The routed
netlist runs once without delays and once with the routed layout's delays at
SS and FF (run record "Clock controllers in simulation"). With delays the
controller flops see the port clock up to 0.34 ns after the pin, so a change
within 0.3 ns of a port rise may be taken one rise off, and a phase at the
register may fall up to 50 ps short of half the port period.

Two Murphi models are checked with ``make model``, outside CI, at the smallest
sizes at which requests collide. The replay model covers the messages between
dispatch, the replay queue, the egress and the crossbar, with new heads,
resends, NAKs and the drain rule. It checks order per flow, that no head is
lost or sent twice, and freedom from deadlock with the queue full. The lane
model follows one lane and the scanner cycle by cycle, with the health copy and
its forwarding, the event table and its n+2 compare, and route writes with the
interlock. It checks that no lookup uses a health bit of another stack. What
each model leaves out is written here once it runs, and each counterexample
becomes a case in tests/cases/.

Mutants run in sign-off from the first landing at which the testbench passes.
A surviving mutant gets a better test.

The project's own checks cover what sign-off does not measure: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, clock insertion and skew per domain and mode,
clock slew at every pin of the tree where the constraints limit it,
utilization, outline and Vt mix. A CI script holds the placed design to the
floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).

Metal revision 1
----------------

Metal revision 1 (release 1.4) adds the sticky ``replay_high`` bit to
``STATUS`` and the revision field to ``ID`` (Buteo-RTE interface, Registers).
It is a change of the metal layers only. The base layers of release 1.3
stay exactly as they are, so no cell is added, removed, moved or resized,
and the new logic is built from the spare cells (Spare cells).

Release 1.4 kept the RTL, reference model and testbench changes as
patches, so that the frozen files of release 1.3 stayed as they were and
its routed database could be rebuilt exactly. Commit 623b1f2 builds
releases 1.3 and 1.4 with release 1.4's edit script and its ``make rev1``
targets. Release 2.0 folds the patches into the sources, and this section
describes release 1.4 as it was built. The general steps of a metal ECO remain
for later revisions: an edit script sources its procedures from
``eco/metal_lib.tcl``, and ``make metal-eco`` patches, routes and finishes
the layout.

Patch logic
~~~~~~~~~~~

In the RTL, the CSR block takes ``queue_high`` from the replay unit, holds
``replay_high`` in a register with a synchronous core reset, and reads it in
bit 9 of ``STATUS``. ``ID_VALUE`` takes the metal revision in bits 7:4. In
the netlist both reads enter the ``result`` register, whose D pin carries
the read data. Each changed bit keeps its old cone and ORs the new term into
it, which leaves every other address as it was.

Every flop of the kit has only QN, so a register's D pin carries its next
value and its QN the inverse of its value. The decode is therefore built
on the inverted address, command and state bits. The flag register is a
spare flop of the CSR group. It keeps its clock pin on the clk_core
root, its scan enable and its place on its chain, and only its data pin is
taken off the tie. Its QN still feeds the next flop's scan input and also
drives the two gates below.

================= ================================= =================================
Function          Spare cells                       Nets
================= ================================= =================================
address decode    NAND2 x5, NOR2, INV x2 (CSR)      cmd_addr[6:0] QN, cmd_write QN,
                                                    eco1_addr65_n, eco1_addr43_n,
                                                    eco1_high_zero, eco1_read_low_n,
                                                    eco1_addr10_n, eco1_addr10_zero,
                                                    eco1_addr21_n, eco1_a3_n
ID bit 4          NOR2, AOI21, INV (CSR)            result[4] D cone, eco1_read4,
                                                    eco1_result4_n, eco1_result4_d
STATUS bit 9      NOR2 x2, AOI21, INV (CSR)         result[9] D cone, eco1_read1,
                                                    eco1_flag_addr21,
                                                    eco1_result9_n, eco1_result9_d
clear decode      NAND2 x3, NOR2 x4 (CSR)           state[2:0] QN, cmd_data[9] QN,
                                                    eco1_state12_n, eco1_exec,
                                                    eco1_write9, eco1_addr1_low,
                                                    eco1_exec_write9_n,
                                                    eco1_status_addr_n, eco1_clear
flag next state   NOR2 x3 (CSR), INVx2 (replay)     queue_high QN, core reset,
                                                    eco1_keep, eco1_queue_high,
                                                    eco1_set_or_keep_n,
                                                    eco1_replay_high_d
flag register     SDFHx1 (CSR)                      its QN net, on the scan chain
================= ================================= =================================

The ECO script finds every object by query: the registers by name, the
spares by group and by their inputs on the group's tie nets, and each
source by the buffer and inverter tree around its register pin. A source is
taken from the net of that tree nearest the CSR group whose wires lie on
M1 to M4, because a tapped net is routed again in full. On run 12 this took
``cmd_addr[2]`` from a buffered copy, ``cmd_addr[3]`` from an inverted copy
(its own net has an M5 segment) through one more spare inverter, and the
core reset from a hold buffer's net of the reset tree, because the D net of
``u_csr.core_reset``, which carries the reset, has M5 and M6 wires. A source
is found by its polarity as well as its name. The first trial of the ECO
took QN for the register's value. Its equivalence proof was still searching
after five minutes, against 16 s for release 1.3, and was stopped once the
reset tree had shown the polarity: the test-mode mux of the reset
synchronizer joins the pin's path and the synchronizer's QN in one
polarity (runs/eco_1.rst). The long net from the replay
unit is driven by the INVx2 of the replay group nearest to ``queue_high``.
The edit script writes the spare cells, sources and nets that it used to
``patch.tsv`` in the ECO's folder (``build/rev1/eco`` for release 1.4).

Routing and layers
~~~~~~~~~~~~~~~~~~

The ECO changes the pins of 48 nets: 26 new nets, 17 existing nets that take
or lose a pin, and 5 tie nets of the spare rows. That count is the bound of
``nets_rerouted`` in the sign-off configuration. These nets lose their
wires and are routed again on M2 to M4. Every other net is held, because
the router otherwise moves neighbours and clock wires, and a moved clock
wire can cost the shift-mode insertion margin of 2.1 ps. The routing runs
on a scratch copy read from the patched DEF, in which every other net is
made special with its wires as special wires. Only the changed nets'
wiring is then spliced into the patched DEF, so nothing else is written
again. The layers that change are M1 to M4 and V1 to V3. M1 carries only
pin access.

Hold and slew on the new nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only spare cells are available, so the new paths must meet hold and slew
with the logic that they carry. Each new path has two to five gates behind a
flop of clk_core in the same region, and the flag register sits on the
ungated root, near the CSR registers that feed it. The one long net, from
``queue_high`` in the replay unit to the CSR group, is driven by an INVx2 of
the replay group, and its wire adds hold margin. The taps add load to the
existing nets, and the largest (the hold buffer of the core reset) drives
one more gate input. The sign-off run of run 12 gives the slacks of the new
paths (runs/eco_1.rst).

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench patch keeps the 11 runs and checks the new behaviour inside
them. The reference model reads ID as 0xB710 + LANES and bounds bit 9 of
every ``STATUS`` read from the NAKs taken and the resends sent, the periods
in which the queue is surely high, the windows of clearing writes and the
core resets. ``backtoback`` checks the bit clear at 95 entries and set at
96, a clear performed while the queue is high leaving it set, the bit held
after the queue drains, a write with bit 9 at 0 changing nothing and a write
with bit 9 at 1 clearing it. ``reset_ring`` checks the bit after each ring
reset with the queue filled first, and ``reset_core`` the first read
performed after a core reset in mid-traffic. The locked bench keeps
passing on release 1.3 and fails on metal revision 1 at the ID check, as
it must.

A ring access is performed in a core cycle that the ports do not show, so
the bench bounds bit 9 by windows and cannot tell a set that wins from a
clear that wins in the queue's last high cycle, or a set one cycle late.
Those rules are assertions in the RTL patch under ``FORMAL``, proven on the
patched CSR block by ``make rev1-formal`` (``make formal`` since release
2.0): reset, set in the cycle after a high queue and over a clear, clear,
hold, the ``STATUS`` read of the flag and the new ID. The proof fails on
both mutants.

The ECO netlist is proven against the patched RTL by the sign-off command's
``equiv`` and ``rtl`` checks and by the project's three equivalence jobs
(``make rev1-equiv`` at commit 623b1f2), with the flag flop renamed after
its register. The own checks run on the ECO's layout and netlist: the scan
flush, the four-state runs with the patched bench, the clock tree,
utilization, Vt mix, the views, and ``check-eco-timing``, which times the
ends of the new paths on the sign-off run's own parasitics and holds each
within 2 ps of the sign-off run's slack.

RTL freeze
----------

The RTL of releases 1.0 and 1.1 was frozen at commit 4740df2. The first
whole sign-off run of the routed design asked for no RTL change. A later
change to ``rtl/`` needs a reason from a sign-off report, a review finding or
a failing test, and its commit message names it. Coverage joins CI from the
freeze on.

Release 1.2 changes the RTL after that freeze, for power. The power report
of release 1.1 (runs/power_1.rst, from signoff-7) puts 226.1 of the 329.0 mW
on the workload in the 62 macro clock pins, which the macros' views charge on
every clock edge whatever their enables. Each memory wrapper now gates its
macro's clock pins with the port enables (Memories), in commit 18c1b4b,
which freezes the RTL again. Nothing else in the RTL changes, and the bench
and the reference model stay as they were. The change is a new release, not
an ECO: synthesis, the whole layout flow, the sign-off run with coverage and
mutants, and the own checks run again from the new RTL.

Release 2.0 changes the RTL after the freeze of release 1.3 for the clock
tree. On release 1.3 and 1.4 the latest clk_core sinks are output registers
130 to 200 um from their clock gates, which the tree builder had to keep
whole beside ``out_ready`` because the port reached their enables
(runs/closure_4.rst, and the open row of the clock aims in the sign-off run
of release 1.4). The output stage no longer takes ``out_ready`` into a gate
enable (Egress), and metal revision 1 is folded into the RTL, bench and
model. Nothing else changes, and the locked bench passes unchanged. As for
release 1.2, synthesis, the whole layout flow, the sign-off run with
coverage and mutants, and the own checks run again from the new RTL.


Release 2.1 changes the RTL after the freeze of release 2.0 to mend five
rules of Buteo-RTE interface that failing tests showed: the half-beat state of
dispatch after a link flush, the retire order of skipped beats in egress, the
end of a drain in replay, the core flush state of the beat FIFO and the ring
answer in the CSR. Replay's registers that only NAK traffic changes are
clock-gated, so that the per-flow hold does not cost power on the workload,
and the output register's data select takes ``out_ready`` last for timing
(runs/closure_6.rst). The bench and the reference model gain the tests of
these rules and nothing else changes in them. Synthesis, the whole layout
flow, the sign-off run with coverage and mutants, and the own checks run
again from the new RTL. The release layout is run 15, whose routed ECO
delays the link tree in shift to meet the skew limit (runs/closure_7.rst).

Release 2.2 changes the RTL after the freeze of release 2.1 to mend two
rules that failing tests showed: a ring and a core reset of minimum length
could start a register access that no master sent, shown by a unit bench
with a delay inside the crossing's bound (runs/handshake_1.rst), and at
three lanes the testbench's lookup rate was two heads a cycle
(runs/stream_1.rst). The unit bench also showed a withdrawn access
answering the next request, which the same change mends. Dispatch at two
and four lanes keeps its logic. The testbench gains the stream rule at
three lanes, and the crossing unit bench its reset overlaps. Synthesis, the
whole layout flow, the sign-off run with coverage and mutants, and the own
checks run again from the new RTL. The release layout is run 17, whose
global routing leaves M4 a little more room than before (runs/signoff_14.rst).
