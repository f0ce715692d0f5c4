Unknowns in the four-state bench
================================

We ran the eleven bench runs of ``design.json`` in the four-state simulator on
the frozen RTL, with the macro models of commit d44da0b. Eight runs failed:
workload, random, events, ring, reset_core, reset_link, reset_ring and
saturate. Replay, reset_all and backtoback passed. The same runs pass in
Verilator, which the sign-off command uses.

Cause
-----

Every failing run goes wrong at the first scan pass after its first link-down
event, on dest 0x000. Monitors bound into a scratch copy of the saturate run
(not kept in the repository) gave these lines::

  7704 ns  lane 3 L4, scan of dest 0x000: hops x/x/x/x, base xxxx, matched xxxx
  7705 ns  u_scanner: result_valid 1, result_dest 0x000, result_match xxxx, write_load x
  7791 ns  lane 0: staged_valid x, health_write_enable x, lookup of dest 0x023 in L2
  ERROR: rtl/lane.sv:640: lane 0: health word read and written in one cycle
  MISMATCH at 8810.098 ns, core cycle 12409: head tag 1833 stamped rank 0
    route XXxXXXXXXXxXX0XX; dest 764 from rank 0, dispatch 12037..12402,
    allowed: rank 1 route 90e2aa9b29dc3041

The ring run shows the same chain at 18,909 ns and reset_link at 7,886 ns.

- The first unknown is the read data of the two route macros of bank 0 in the
  lane that serves the scan read. The scan pass reads every destination, and
  dest 0x000 was never written, so the model returns its unknown power-up
  contents.
- The hop counts of the four stacks are then unknown, and so are the lane's
  ``l4_base``, ``matched`` and ``scan_match``.
- The first control register to turn unknown is ``u_scanner.write_valid``,
  loaded from ``write_load``. The health write broadcast carries the unknown
  valid into ``staged_valid`` and ``held_valid`` of every lane.
- The health write enable and the forward masks of the lookups turn unknown,
  and through ``found`` and ``head_valid`` the unknowns reach ``out_valid``,
  ``out_data``, ``nak_ready`` and ``evt_ready``. The lane's own check on a
  health read and write of one word fires first, because its condition is
  unknown.

The design is not at fault. A stack that was never written has health 0,
because the clear after a core reset zeroes every health bit and only a route
write sets one. A scanner clear writes 0 under its mask, so a clear of such a
stack leaves its bits at 0, whatever the macro returned, and a lookup never
takes a stack with health 0. In silicon the macro powers up with arbitrary but
known bits, and the clear is then an ordinary scan clear, which the lanes'
write buffer handles as it does for written destinations. The unknowns come
from the model's unknown power-up contents. The unknowns check had already met
this and filled the route tables at power-up. No RTL change was made.

Fix
---

The fill moved into its own bench file (``tb/route_power_up.sv``), which
binds into every route macro. ``make check-xprop`` and a new own check,
``make check-bench-xprop``, take it. The new check runs every bench run of
``design.json`` in four states on the RTL. It is seen to fail on the saturate
run without the fill and on lane 0 ``first_blocked`` inverted
(``tests/run_check_cases.sh``). The sign-off command's runs in Verilator start
from random bits and need no fill.

============================================ ================= ==================
Four-state bench runs                        Without the fill  With the fill
============================================ ================= ==================
old register file models                     3 of 11 pass      11 of 11 pass
register file models with collisions         3 of 11 pass      11 of 11 pass
============================================ ================= ==================

Stricter register file models
-----------------------------

The register file models returned the old word when one word was read and
written at the same edge. The kit's views give no result for that case, so
the models now return unknowns for it. The route macro is single-ported and
already returned unknowns after a write. Each port of the register file
compares its access with the other port's last one at the same instant,
because either clock edge may be evaluated first. The sign-off command builds
Verilator with ``--x-assign unique``, so such a read returns random bits
there.

The health copies never meet such a read, because a lane holds a health
write that would meet a lookup's read and forwards it. The replay queue never
reads the entry that it writes in the same cycle. The flow-state array does
when two NAKs of flows that share a word follow each other, as in the replay
and backtoback runs, and replay then takes the merged word from its own
register instead of the read data. With the stricter models the whole bench
passed in both simulators, and the unknowns check passed on the RTL and on
the routed netlist of run 7.

========================= ======================================= =======================================
Check                     Before (signoff-5, old models)          After (stricter models)
========================= ======================================= =======================================
bench, Verilator          pass                                    pass, 17 of 17 items, latency 8,
                                                                  rate 100%
bench, four states        8 of 11 runs fail (without the fill)    11 of 11 pass
unknowns after reset      pass                                    pass, 14 of 14 items, RTL and netlist
mutants, all              90%, 27 of 30                           90%, 27 of 30
mutants, control          75%, 15 of 20                           80%, 16 of 20
coverage                  99.9% lines, 99.0% branches             99.9% lines, 99.0% branches
========================= ======================================= =======================================

The mutant "lane 0 first_blocked inverted" (number 92) is now caught by the
workload run. Its health writes land on the word that a lookup reads in the
same cycle, and the random read data reaches the stamp::

  MISMATCH at 9446.258 ns, core cycle 13305: head tag 4521 stamped rank 2
    route ffffffffffffffff; dest 1008 from rank 0, dispatch 13239..13298, allowed: drop
  MISMATCH at 11138.515 ns, core cycle 15688: DROP_NEW 720, 718..718 expected

Mutant 91 hung in the saturate run before and is now caught by reset_link.
Both count as caught. Every other verdict is unchanged.

Surviving mutants
-----------------

Seven mutants survive. The reasons that "Sign-off on run 7" gives for them
still hold.

===================================== ======
Mutant                                Set
===================================== ======
ring clock mux, ``~test_mode`` at 0   all
lane 3 late data, bit 3 at 1          all
dispatch scan settle reset value      all
scanner waiting count, bit 3 at 0     control
dispatch write settle count, bit 1    control
dispatch table age, bit 2 inverted    control
dispatch write settle loaded as 4     control
===================================== ======

Commands
--------

- ``make check-bench-xprop`` (11 runs, 29 s with two simulator threads) and
  ``make check-xprop`` with ``XPROP_NETLIST`` set to the routed netlist of
  run 7
- ``signoff run signoff/buteo_rte.toml --only bench``, ``--only mutants`` (21
  minutes) and ``--only coverage``, each with ``-j 2`` and its own ``--out``
- ``tests/run_check_cases.sh``: 69 cases, all as expected

Not run and open
----------------

- The gate-level check of the sign-off command (gatesim) was not run. It
  uses the same models, and it took 32 minutes at 12 jobs in "Sign-off on run
  7".
- The models find a collision only when both edges fall at the same instant.
  The beat FIFO writes on clk_link and reads on clk_core, and the models give
  no window around the edges for it. That the FIFO never reads the entry being
  written rests on its Gray-coded pointers, not on this check.
- The fill is one fixed pattern, the same in every route macro. The
  four-state bench runs each plusargs entry once, with seed 1 where it names
  none.
