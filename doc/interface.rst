Buteo-RTE interface
===================

Buteo-RTE sits between one port's link layer and the switch crossbar. It takes
512-bit beats from the link layer, looks up a source route for every message
head, writes the chosen route into the head and passes the beat on to the
crossbar. This note gives what is seen at the ports and through the register
ring, fully enough to write a testbench from. The block's inner structure is in
the Buteo-RTE plan.

We use these conventions throughout:

- A transfer on a valid/ready interface happens at a rising edge where both
  valid and ready are high. "Accepted in cycle n" means that edge ends cycle n.
- A cycle without a clock name is a ``clk_core`` cycle.
- Every field is little-endian: bit 0 is the least significant.
- The top-level parameter ``LANES`` (2 to 4, default 4) sets the number of
  lookup lanes.

Ports
-----

============================ ===== ========= ====================================================
Port                         Dir   Clock     Function
============================ ===== ========= ====================================================
``clk_core``                 in              core clock, 709 ps, shared with the crossbar
``clk_link``                 in              link clock, 1000 ps, asynchronous to ``clk_core``
``clk_ring``                 in              register ring clock, 4000 ps, asynchronous
``scan_clk``                 in              scan shift clock, 10 ns
``rst_core_n``               in    async     core reset, active low
``rst_link_n``               in    async     link reset, active low
``rst_ring_n``               in    async     ring reset, active low
``in_valid``                 in    clk_link  beat offered by the link layer
``in_ready``                 out   clk_link  beat accepted
``in_data[511:0]``           in    clk_link  beat, four slots
``out_valid``                out   clk_core  beat offered to the crossbar
``out_ready``                in    clk_core  beat taken by the crossbar
``out_data[511:0]``          out   clk_core  beat, four slots
``nak_valid``                in    clk_core  NAK offered by the crossbar
``nak_ready``                out   clk_core  NAK accepted
``nak_data[127:0]``          in    clk_core  the NAKed head, as it was sent
``evt_valid``                in    clk_core  link-down event offered by the fabric manager
``evt_ready``                out   clk_core  event accepted
``evt_prefix[47:0]``         in    clk_core  failed path prefix, eight 6-bit hops
``evt_len[3:0]``             in    clk_core  prefix length in hops, 1 to 8
``ring_in_valid``            in    clk_ring  ring frame from the previous node
``ring_in_data[39:0]``       in    clk_ring  ring frame
``ring_out_valid``           out   clk_ring  ring frame to the next node
``ring_out_data[39:0]``      out   clk_ring  ring frame
``test_mode``                in    static    1 in scan shift and capture
``scan_en``                  in    scan_clk  1 in shift, 0 in capture
``scan_in[7:0]``             in    scan_clk  scan chain inputs
``scan_out[7:0]``            out   scan_clk  scan chain outputs
============================ ===== ========= ====================================================

Every output is driven from a register, and no input reaches an output
without a register between them. ``out_ready`` is not registered at the pin,
so that a waiting beat is on ``out_data`` in the cycle after the transfer of
the current one.

In functional mode ``test_mode`` and ``scan_en`` must be 0. ``scan_in`` is then
ignored and ``scan_out`` is 0 until scan chains are stitched into the layout.

Slots and heads
---------------

A beat holds four 128-bit slots. Slot k occupies bits 128k+127 to 128k of
``in_data`` and ``out_data``. A slot whose bit 127 is 1 holds a message head,
and every message is exactly one slot. A slot whose bit 127 is 0 is empty.
Empty input slots are not forwarded, and empty output slots are all zeros.

=========== ========== ======================================================
Bits        Field      Meaning
=========== ========== ======================================================
127         head       1 for a message head
126:84      body       carried unchanged
83:82       rank       rank of the route the head was sent on, written here
81:74       flow       flow number, 0 to 255
73:64       dest       destination, 0 to 1,023
63:0        route      source route stack, written here
=========== ========== ======================================================

The link layer may leave ``rank`` and ``route`` at any value. The block
overwrites both on every head it sends.

Route stacks
------------

Every destination has four ranked 64-bit source-route stacks. Rank 0 is the
preferred route.

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
63:52       generation   carried unchanged, for the manager's bookkeeping
51:48       hops         number of valid hops, 1 to 8; 0 marks an unused stack,
                         and 9 to 15 count as used, like 1 to 8
47:0        hop[7:0]     egress hop i in bits 6i+5 to 6i, hop 0 first
=========== ============ ===================================================

A stack is usable when its hop count is not 0, its health bit is 1 and it
matches no pending event. A stack matches an event of prefix P and length L
when its hop count is at least L and hop i equals prefix hop i for every i
below L.

Each stack has one health bit. Health bits are cleared by link-down events and
written by route writes, as described below. After a core reset every health
bit is 0.

Lookup
------

A head taken from the link is sent on the usable stack of lowest rank. The
block writes that stack into ``route`` and its rank into ``rank``. A head with
no usable stack is dropped, and the counter ``DROP_NEW`` counts it.

Heads leave in the order in which they arrived, except where resends are
placed between them. Heads in one beat keep their slot order. Dispatch sends
beats through the lanes with a fixed latency, so the order per flow at
``out_*`` is the dispatch order.

The latency from the core-side FIFO output register to the egress register is
7 core cycles at four lanes and 8 cycles for the last slots of a beat at two
or three lanes. The bound is 8 cycles. Lookups per cycle equal the lane count while
the FIFO is backlogged with heads in every slot.

Output beats
------------

Each cycle in which dispatch issues at least one head produces one output
beat. The head handled by lane i stands in slot i of the output beat. At four
lanes an input slot k leaves in output slot k, unless it was empty and a
resend took its lane. At two lanes an input beat leaves as two output beats,
slots 0 and 1 first. At three lanes dispatch takes the input slots, empty ones
included, as one stream, three slots a cycle with the oldest in lane 0, so an
output beat can hold slots of two input beats. The stream starts again at
slot 0 of the next input beat when the FIFO runs empty with slots of a beat
still to issue, which are then issued alone, and after a reset. Output beats
without a head are never sent.

``out_valid`` stays high until ``out_ready`` takes the beat, and ``out_data``
does not change while ``out_valid`` is high and ``out_ready`` is low. A core
reset is the only exception: it empties the egress buffer, and ``out_valid``
falls in the first cycle of the reset. The
crossbar may lower ``out_ready`` at any time, but ``out_ready`` must never
depend on ``nak_ready``. The crossbar therefore keeps NAK storage for every
head it holds.

Link events
-----------

An event names a failed path prefix. The block holds at most four pending
events. ``evt_len`` must lie between 1 and 8. The outcome of other lengths is not
specified. ``evt_ready`` is high when a free entry exists that no accepted event
has claimed. An event accepted in cycle n is checked by every lookup whose
stage L4 falls in cycle n+2 or later. Such lookups treat a matching stack as
unusable until the event retires.

The scanner reads every destination once per pass, starting at the scan
position reached when the event arrived, and clears the health bits of every
matching stack in every lane's copy. An event retires when the scan position
has come round to its starting point and the last clear has been written.
An event accepted in cycle n retires by cycle n+16,392 under any traffic, so
``evt_ready`` can show its entry free from cycle n+16,393. Each route write
performed in that time adds at most 36 cycles, and each route read 1. An
event accepted before ``STATUS.ready`` rises after a core reset counts from
the cycle in which it rises. At four lanes with full link traffic a pass takes
about 3,500 cycles. The counter ``EVENTS`` counts retired events.

Two events may name the same prefix. Both are kept and each retires on its
own pass.

NAK return and replay
---------------------

The crossbar returns a head that it could not deliver on ``nak_*`` exactly as
it was sent, with the rank and route that this block wrote. Every NAK is
written to the replay queue of 128 entries. ``nak_ready`` is high while a
queue entry is free that no accepted NAK has claimed.

A resend goes out on the usable stack of lowest rank above the rank it was
sent on. A resend with no such stack is dropped and counted by
``DROP_RESEND``. Resends leave in the order in which their NAKs arrived.

While a flow has NAKs in the replay queue it is draining. A NAK accepted in
cycle n holds the new heads of its flow from the dispatch decision of cycle
n+1 on. A new head of a draining flow, and the rest of its beat, wait at
dispatch. At two lanes each of the beat's two output beats waits on its own,
so the first can leave while the second waits. At three lanes the heads of
one output beat wait together, and the input slots behind them wait too. A flow stops
draining when all three of these hold:

- its newest resend has been dispatched,
- that resend has left on ``out_*``, or was dropped for want of a usable
  stack and every beat dispatched before it has left,
- ``NAK_HOLD`` = 64 further cycles with ``nak_ready`` high have passed without
  another NAK of that flow.

A new head of the flow can be dispatched in the cycle after the one in which
the last of the three comes to hold.

The crossbar must present the NAK of a head within ``NAK_HOLD`` cycles after
the head's transfer on ``out_*``, not counting cycles in which ``nak_ready`` is
low, and must return the NAKs of one flow in the order in which it took their
heads. This bound keeps a new head of a flow from overtaking an older head whose
NAK is still on its way.

Order per flow holds against the NAKs that the block has accepted. One case is
outside any rule of the block: when an event clears a rank before the NAK of
an older head on that rank has returned, a newer head of the flow can leave on
a higher rank and arrive first.

When the replay queue holds 96 entries or more, dispatch takes no new beats
from the FIFO. Lanes then carry only resends, scan reads and table
operations, so that the queue drains even when every head fails, and a scan
pass keeps its bound.

Register ring
-------------

Configuration and status go over a daisy chain of ring nodes, one per switch
port. Every node registers the frame on ``ring_in_*`` and drives it on
``ring_out_*`` one ``clk_ring`` cycle later. There is no ready. A frame is
valid when its valid bit is high.

=========== ========= =======================================================
Bits        Field     Meaning
=========== ========= =======================================================
39:34       hop       nodes still to pass before the addressed one
33          response  1 in a response frame
32          write     1 for a write request
31          done      response: 1 when the access was performed
30:24       address   register address
23:16       reserved  0
15:0        data      write data, or read data in a response
=========== ========= =======================================================

A request frame with a hop count above 0 leaves with its hop count less one. A
request with a hop count of 0 is for this node. The node takes it and sends an
empty frame (valid low) in its place. Response frames pass unchanged. An
empty frame carries zeros in every other bit.

The node performs a taken request in the core clock domain through a toggle
handshake and sends the response in the first ring cycle whose incoming frame
is empty. A request that arrives while an earlier one is still open gets an
immediate response with ``done`` at 0 and is not performed. Every response
carries a hop count of 0 and the request's address and write bit. A core
reset ends an open access at once: the node answers it with ``done`` at 1 and
its read data if the access was performed before the reset, and with ``done``
at 0 if not. A request in flight at a ring reset is dropped
without a response, and a request that arrives during a ring reset, or
before the node takes requests again (Resets), is not taken and gets no
response. The ring master then sees the access as not done. An access is
never performed twice, and a reset never starts one.

Registers
---------

Registers are 16 bits. Writes to read-only bits and to unused addresses are
ignored. Reads of unused addresses and of unused bits return 0. Every register
is reset by ``rst_core_n``. ``CTRL``, ``ROUTE_DEST``, ``ROUTE_DATA`` and the
four counters reset to 0.

The register map has two revisions, which bits 7:4 of the ``ID`` register
give. Revision 0 is that of release 1.3. Revision 1 came with release 1.4, a
change in the metal layers only, and releases 2.0 and 2.1 keep it, since
neither changes a register. A new layout that changes no register keeps the
number. Revision 1 adds bit 9 of ``STATUS``, ``replay_high``, and
makes it the one bit of ``STATUS`` that a write can change: a write to
``STATUS`` with bit 9 at 1 clears ``replay_high``. Every other bit of
``STATUS`` stays read-only, and a write to ``STATUS`` with bit 9 at 0 changes
nothing. On revision 0 bit 9 reads 0 and every write to ``STATUS`` is
ignored.

========= =============== ====== ============================================
Address   Name            Access Fields
========= =============== ====== ============================================
0x00      ``CTRL``        RW     bit 0 ``enable``: dispatch takes beats from
                                 the FIFO
0x01      ``STATUS``      RO/W1C bit 0 ``ready``: health clear after reset
                                 finished; bit 1 ``busy``: table access open;
                                 bits 6:4 pending events; bit 8 ``link_up``:
                                 FIFO flush finished; revision 1 only:
                                 bit 9 ``replay_high``, the replay queue has
                                 been high since the last clear (see
                                 below), cleared by a write with bit 9 at 1
                                 (write one to clear); every other bit is
                                 read-only
0x02      ``ROUTE_DEST``  RW     bits 9:0 destination; bit 15 ``upper``:
                                 ranks 2 and 3 when 1, ranks 0 and 1 when 0
0x03      ``ROUTE_CMD``   WO     bit 0 write the holding register to every
                                 lane's table; bit 1 read lane 0's table into
                                 the holding register; a read returns 0
0x04      ``ID``          RO     revision 0: 0xB700 + LANES; revision 1:
                                 0xB710 + LANES. Bits 7:4 carry the register
                                 map's revision, bits 3:0 LANES
0x08-0x0F ``ROUTE_DATA``  RW     holding register, 16 bits each; 0x08 holds
                                 bits 15:0; the lower rank's stack is bits
                                 63:0
0x10      ``DROP_NEW``    RO     heads dropped without a usable stack
0x11      ``DROP_RESEND`` RO     resends dropped without a usable stack
0x12      ``NAKS``        RO     NAKs accepted
0x13      ``EVENTS``      RO     events retired
========= =============== ====== ============================================

The counters wrap at 2^16.

``replay_high`` (revision 1) records that the replay queue has been high, so
that a manager can see it after the queue has drained. The queue is high in a
cycle when it holds 96 entries or more. This is the threshold at which
dispatch takes no new beats (see NAK return and replay), and the bit is set
whether or not beats were waiting. The full queue of 128 entries, at which
``nak_ready`` falls, is a different condition.

An access is performed in one ``clk_core`` cycle: a write takes effect at the
edge that ends that cycle, and a read takes its data in that cycle. The
cycle follows the request frame after the toggle handshake, whose length
depends on the phase of the two clocks, so a ring master cannot place it
exactly. If the queue is high in cycle n, ``replay_high`` is 1 from cycle
n+1 on. It then stays 1 until one of these:

- A write to ``STATUS`` with bit 9 at 1, performed in a cycle in which the
  queue is not high, makes the bit 0 from the next cycle on. A clearing
  write performed in a cycle in which the queue is high has no effect,
  although it is answered with ``done`` at 1. The bit can therefore be
  cleared only once the queue holds fewer than 96 entries.
- A core reset clears it. The bit is 0 from the first cycle in which the
  synchronized core reset is released, and is set again only by a queue that
  is high after that.

A ring reset does not touch the bit.

A read of ``STATUS`` returns the bit as it stands in the cycle in which the
read is performed. If the queue is high for the first time since the last
clear or reset in cycle n, a read performed in cycle n returns 0, and a read
performed in cycle n+1 or later returns 1 until the bit is cleared.

A queue that is high in the cycle of a clear keeps the bit at 1, but the set
wins only in that cycle. A high period that begins and ends between a read
of ``STATUS`` and the clearing write that follows it is cleared with the
bit and is not reported. The write's response carries data 0, like every
write. A manager that needs every period must read ``STATUS`` and clear it
only when it has acted on a 1.

A request dropped by a ring reset may or may not have been performed, so a
manager reads ``STATUS`` again before it repeats a clearing write. A clearing
write that meets a core reset leaves the bit at 0 either way.

Route writes and reads
----------------------

A route write replaces two stacks of one destination (ranks 0 and 1, or ranks
2 and 3) in every lane's table in the same cycle. The new stacks are compared
against the pending events in the same pass through the lane, and their two
health bits are written with the result: 0 for a matching or unused stack, 1
otherwise.

The ring response to a ``ROUTE_CMD`` write returns only when the table
operation has been performed. Setting both bits performs the write only. A
route write issued before ``ready`` waits until the clear after reset has
finished.
A route read takes the two stacks of lane 0 into the holding register.

Where requests meet
-------------------

+------------------------------------------------+-----------------------------------------------------+
| Case                                           | Outcome                                             |
+================================================+=====================================================+
| health clear in cycle n, lookup of that word   | applied if the lookup's L4 is in n+1 or later       |
+------------------------------------------------+-----------------------------------------------------+
| event accepted in cycle n, lookup              | compared if the lookup's L4 is in n+2 or later      |
+------------------------------------------------+-----------------------------------------------------+
| route write, lookup dispatched before it       | reads the old stacks and the old health bits        |
+------------------------------------------------+-----------------------------------------------------+
| route write, lookup dispatched after it        | reads the new stacks and their new health bits      |
+------------------------------------------------+-----------------------------------------------------+
| route write, pending event                     | the new stacks are compared against it              |
+------------------------------------------------+-----------------------------------------------------+
| route write, scan read or clear in flight      | the write waits until no scan read or clear is      |
|                                                | outstanding, and no scan read starts until the      |
|                                                | write's health bits are written                     |
+------------------------------------------------+-----------------------------------------------------+
| scan clear, route write health write, one word | never in the same cycle, because of the row above   |
+------------------------------------------------+-----------------------------------------------------+
| NAK of a head that was itself a resend         | queued again, and resent above its new rank         |
+------------------------------------------------+-----------------------------------------------------+
| new heads of a draining flow                   | wait at dispatch with the rest of their beat,       |
|                                                | at two lanes with the rest of their output beat     |
|                                                | only, at three lanes with the rest of their         |
|                                                | output beat and the slots behind it                 |
+------------------------------------------------+-----------------------------------------------------+
| two events with the same prefix                | both pending, each retires on its own pass          |
+------------------------------------------------+-----------------------------------------------------+
| ring request that arrives during a core reset  | answered with ``done`` at 0                         |
+------------------------------------------------+-----------------------------------------------------+
| ring access open when a core reset begins      | answered at once, ``done`` at 1 if it was           |
|                                                | performed and at 0 if not                           |
+------------------------------------------------+-----------------------------------------------------+
| ring access during a ring reset or before the  | not taken; no response                              |
| fourth ``clk_ring`` rise after it              |                                                     |
+------------------------------------------------+-----------------------------------------------------+
| ring request while one is open                 | answered at once with ``done`` at 0                 |
+------------------------------------------------+-----------------------------------------------------+
| queue high in cycle n, ``STATUS`` clear        | revision 1: the set wins; the bit is 1 in cycle     |
| performed in cycle n                           | n+1                                                 |
+------------------------------------------------+-----------------------------------------------------+
| ``STATUS`` clear while the queue stays high    | revision 1: no effect; answered with ``done`` at 1  |
+------------------------------------------------+-----------------------------------------------------+
| ``STATUS`` read performed in cycle n, queue    | revision 1: the read returns the bit as it stood    |
| first high since the last clear in cycle n     | before, 0; the bit is 1 from cycle n+1 on           |
+------------------------------------------------+-----------------------------------------------------+
| ``STATUS`` read performed in cycle n+1, queue  | revision 1: the read returns 1                      |
| first high in cycle n                          |                                                     |
+------------------------------------------------+-----------------------------------------------------+
| beat offered during a link or core reset       | not accepted; ``in_ready`` is low until both        |
|                                                | FIFO sides are out of reset and the flush is done   |
+------------------------------------------------+-----------------------------------------------------+
| event or NAK offered during a core reset       | not accepted; ``evt_ready`` and ``nak_ready`` low   |
+------------------------------------------------+-----------------------------------------------------+
| full FIFO                                      | ``in_ready`` low; the link layer holds the beat;    |
|                                                | with dispatch stopped, ``in_*`` takes 67 beats      |
|                                                | before ``in_ready`` falls (64 entries, the FIFO     |
|                                                | output register and its two skid registers)         |
+------------------------------------------------+-----------------------------------------------------+
| full event table                               | ``evt_ready`` low until an event retires            |
+------------------------------------------------+-----------------------------------------------------+
| full replay queue                              | ``nak_ready`` low until a resend leaves the queue   |
+------------------------------------------------+-----------------------------------------------------+
| no egress credit                               | dispatch waits; no lane stalls                      |
+------------------------------------------------+-----------------------------------------------------+
| ``out_ready`` low                              | the beat on ``out_data`` holds; dispatch stops when |
|                                                | the credits run out                                 |
+------------------------------------------------+-----------------------------------------------------+

Resets
------

Each reset is asynchronous at its pin and synchronized into its own domain.
Each must be held low for at least 16 cycles of its own clock, with that clock
running.

============ ==================================================================
Reset        Effect
============ ==================================================================
rst_link_n   flushes the beat FIFO on both sides by handshake; beats in the
             FIFO are lost; ``in_ready`` low until the flush has finished; at
             two or three lanes the slots of a beat that dispatch has not yet
             issued are lost with the FIFO
rst_core_n   flushes the FIFO; discards pending events, the replay queue, the
             egress buffer and all heads in the lanes; keeps the route tables;
             clears every health bit after the reset; answers an open ring
             access at once, with ``done`` at 1 if it was performed and at 0
             if not; resets the registers, ``replay_high`` of revision 1 to 0
rst_ring_n   drops an open ring access without a response; does not reach
             the core registers, so ``replay_high`` of revision 1 keeps its
             value; the node passes frames from the third ``clk_ring`` rise
             after ``rst_ring_n`` rises and takes requests from the fourth;
             a frame that reaches it at the first or second rise, and a
             request for it at the third, are lost without a response
============ ==================================================================

A reset pin is synchronized before it acts, so a reset takes effect a few
cycles after the pin falls. Beats accepted until the flush begins are lost
with the rest of the FIFO's contents.

A flush is a handshake. The side in reset stops and raises a flush request.
The other side stops reading or writing and acknowledges. Only then are both
pointers reset. A pointer therefore never changes while the other side uses
it. The first access after a reset may come in the first cycle in which the
corresponding ready is high.
