Release 2.2: lookup rate at three lanes
=======================================

At ``LANES`` = 3 release 2.1 resolved two new heads a core cycle while the
FIFO was backlogged, not three. The rule broken is the requirements' "lookups
per cycle equal the lane count", which the plan and the README targets repeat.
This record gives the cause, the change, and the testbench runs at three
lanes. The release is laid out at four lanes, whose logic is unchanged, so
run 17 (runs/signoff_14.rst) is its sign-off.

Cause
-----

Slot k of a beat went to lane k mod ``LANES``, and a beat was split into
halves of ``LANES`` slots and the rest. At three lanes a beat of four heads
took two cycles, three heads and then one, so in every second cycle two of
the three lanes had no slot. The testbench at three lanes showed it (README,
Open, of release 2.1), but CI ran the testbench at two lanes only.

Change
------

Commit 5bbaeef (``rtl/dispatch.sv``, plan, Lookup pipeline and Dispatch):

- At three lanes dispatch takes the slots of successive beats, empty ones
  included, as one stream, three a cycle with the oldest in lane 0. With
  the FIFO backlogged the windows run L0 slots 0 to 2, then one carried
  slot and L0 slots 0 and 1, then two carried slots and L0 slot 0, then L0
  slots 1 to 3, so three beats take four cycles.
- A carry of two slots holds what is left of a beat when L0 is taken. The
  drain bits of carried slots are looked up a cycle ahead from the drain
  vector, as those of L0 are, and take the same NAK compares.
- Every hold of the FIFO beat holds the carry. A flush or a core reset
  clears the carry and the position within L0, and the position is also
  cleared whenever L0 is empty.
- Two and four lanes keep their logic. A sequential equivalence check of
  the new dispatch against release 2.1's at both lane counts matched every
  state bit, with equal cell counts. It ran outside the project's targets.
- The dispatch proof (``make formal``) checks the stream at three lanes
  with a scoreboard of slot tags: every slot issued once, in order, in the
  lane of its stream position, none lost, and carried heads held by a NAK
  and released when the flow stops draining.

The testbench at three lanes follows the stream rule of Buteo-RTE
interface, Output beats (commit a1004b9), and CI now runs every testbench
run at three lanes beside two (``make check-bench-lanes BENCH_LANES=3``).

Runs
----

``make check-bench-lanes BENCH_LANES=3``, seed 1, with the testbench of
commit a1004b9, on the release 2.1 RTL (``git archive fef3bcf rtl``, through
``BENCH_RTL_FILES``) and on commit 5bbaeef:

=========================================== ================= =================
Figure                                      Release 2.1       5bbaeef
=========================================== ================= =================
heads in 200 backlogged cycles (workload)   400               600
``lookup_rate_pct``                         66                100
runs passed                                 11 of 12          12 of 12
output beats holding two input beats        0                 1,031
=========================================== ================= =================

The runs at two and four lanes pass on both, with the same cycle counts
as before the testbench change.

Left open
---------

- ``lookup_latency_cycles`` reads 9 at two and three lanes, on release 2.1
  and now. It is the testbench's port-to-port figure less 5 and 1 cycles.
  The last slots of a beat reach L7 in cycle 8 at two and three lanes, so
  the bound of 8 has no cycle in reserve there, and the 6-cycle phase from
  ``in_*`` to L0 shows as 9. The sign-off judges it at four lanes, where it
  is 8.
- ``saturate`` at three lanes with seed 2 fails its check that a resend
  waits under 4,000 cycles (4,825). Release 2.1's dispatch fails the same
  check at seed 6 (5,016). CI runs seed 1, which passes.
- A window without a head moves the stream on in a cycle of its own, where
  two lanes skip an empty half in the same cycle.
- Dispatch at three lanes was neither synthesized nor timed. Its drain
  bits pass one more mux level than at two lanes.
