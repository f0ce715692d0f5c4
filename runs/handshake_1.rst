Release 2.2: register ring handshake through resets
===================================================

Release 2.1 could start a register access that no master sent when a core
reset of minimum length ended shortly after a ring reset. The rule broken is
Buteo-RTE interface, Register ring: an access is never performed twice, and
a reset never starts one. The reset lengths and overlaps are those of the
interface's Resets section. This record gives the cause, the change, and the
unit-bench and model runs that show it. Run 17 is the layout built with it
(runs/signoff_14.rst).

Cause
-----

The ring node's request toggle and its reset flag (``u_ring_node.ring_reset``,
a register of the ring's synchronized reset) cross into the core through one
two-bit synchronizer, ``u_csr.u_sync_ring``. In release 2.1 the toggle copied
the core's acknowledge (or 0 once it saw the core's reset flag) in every
cycle in which the flag was high, the last copy included. A core reset that
saw the ring flag set the acknowledge to 0. When the ring side saw that in
the last cycle of its reset, the toggle fell from 1 to 0 at the same edge as
the flag. A sample that took the flag's fall but not the toggle's gave the
core a toggle of 1 against an acknowledge of 0 with no flag, and the core
started an access as soon as its own reset ended. It performed the last
request again: a ``CTRL`` write of 1 set ``CTRL.enable`` after the reset had
cleared it, and a ``ROUTE_CMD`` write wrote the cleared holding register into
destination 0.

The comment above the synchronizer said such a sample starts no access. It
held only when both bits arrive together, which a simulation without delays
always shows.

A second fault of the same handshake came out of the unit bench written for
the first. An access still open in the core across a ring reset (a route
write waiting for a quiet scanner can stay open for a long time) was to be
withdrawn, and the core told this from the request toggle no longer equal
to the access's own. The first request taken after the ring reset brings
the toggle back to that value, so the old access's end acknowledged the new
request with its own result (``done`` 1, data 0), and the new request was
never performed. It is present in release 2.1 as well.

Change
------

Commit 87e2ad5 (``rtl/ring_node.sv``, ``rtl/csr.sv``):

- The ring side clears its toggle only while both its reset and the flag are
  high, and takes no request while either is high. The toggle therefore
  settles one cycle after the flag rises and one cycle before it falls, and
  the two never change at one edge. A request that arrives in the ring
  cycle after the reset is not taken, like one during the reset.
- In every cycle of a core reset, and in every cycle in which it sees the
  ring flag, the core copies the request toggle into its acknowledge. No
  order or overlap of the two resets can leave the toggles unequal.
- A register ``withdrawn`` is set in any cycle in which the core sees the
  ring flag and cleared at ``start`` or a core reset. An access that ends
  with it set is not acknowledged.
- The ring side no longer needs the core's reset flag, so ``core_reset`` and
  its synchronizer bit are removed. ``u_ring_node.u_sync_core`` now takes
  the acknowledge alone.

The crossing reasons in ``constraints/crossings.tcl`` and in the sign-off
configuration's crossing list say what now holds. Every other synchronizer
of more than one bit was read again: the FIFO pointers are in Gray code and
are cleared only while the other side has stopped reading them, and the
core's flush state steps one bit at a time in each direction
(``rtl/beat_fifo.sv``), so each sample there is a value that the sending
side held.

Unit bench
----------

The run ``reset_overlap`` of ``make check-crossing-units`` joins ``csr`` and
``ring_node`` at their ports (``tb/csr_crossing_tb.sv``). One bit of the
toggle and flag pair reaches the core with a transport delay of 300 or
600 ps, under the 709 ps bound of the crossing, or neither does. Ring resets
of 20 ring cycles and core resets of 16 core cycles are swept across each
other in three orders (ring reset beginning in the core reset, core reset
inside the ring reset, and the flag's fall near the core reset, the last in
101 ps steps from 20 ns before to 4 ns after), with no access open and with a
route write open. After each overlap a read of ``ID`` must be performed once
and answered with ``done`` 1 and its value. A further sweep holds a route
write open across a ring reset, alone or with a core reset, sends a read of
``ID`` 1 to 5 ring cycles after the flag falls, and releases the write at
709 ps steps around the read and after long holds. The read must be
answered once, with its own access.

Seed 1 on the release 2.1 RTL (``git archive fef3bcf rtl``, run with
``UNIT_RTL``) and on the RTL of commit 87e2ad5. Counts are steps that
started an access without a request, or withdrawn steps whose read was
answered other than once with ``done`` 1 and ``ID``:

=============================================== ===== ============ ==========
Sweep                                           Steps Release 2.1  87e2ad5
=============================================== ===== ============ ==========
flag falls near core reset, toggle 300 ps late  238   15           0
same, route write open                          238   18           0
flag falls near core reset, toggle 600 ps late  238   19           0
same, route write open                          238   28           0
same four sweeps with no delay or the flag late 1,428 0            0
other two orders, every delay, both variants    2,470 0            0
withdrawn route write, every delay              2,150 521          0
=============================================== ===== ============ ==========

On release 2.1 the run fails (80 starts without a request, 521 withdrawn
steps failed) and on 87e2ad5 it passes. The starts lie where the core reset
began 12.7 to 9.4 ns before the flag's fall, so that it ended about when the
core saw the fall. The withdrawn steps fail exactly where the route write
ends after the read's toggle reaches the core, and at every long hold. The
same sweep on 87e2ad5 with ``withdrawn`` taken out fails the same 521
steps. With a core reset inside the ring reset nothing fails on either RTL,
because the core reset ends the route write.

Model
-----

``model/murphi/ring.m`` (``make model``) checks the handshake with every
crossing bit seen in either of two cycles, a ring edge every 5 or 6 core
edges, both resets of their minimum length in any order, and accesses that
stay open for any number of cycles. The current rules pass (58,735 states).
Release 2.1's rules fail the property that no access starts without a
request, and so do the current rules without any one of the ring side's
three reset rules. Without ``withdrawn`` they fail the property that a taken
request is answered only by its own access (model/murphi/README.rst).

Not checked
-----------

- The unit bench drives the units' synchronized resets, not the pins, and
  runs on the RTL only.
- The testbench of the whole block has no crossing delays, so it cannot
  show the first fault. Its ``reset_ring`` and ``reset_all`` runs pass on
  the new RTL.
- A route write held open across a ring reset was not built at the ports
  of the whole block.
