Invariants behind the surviving mutants
=======================================

The sign-off record of run 7 (section "Surviving mutants") calls five of the
eight surviving mutants equivalent by counting and two masked. We wrote the
invariant behind each claim as a concurrent assertion in the CHECKS section of
the module that holds the logic (the scanner and lane had one already). We then
proved every one that a prover reaches with SymbiYosys on each module alone
(``make formal``).

The assertions use only ``$past`` and add no logic that synthesis keeps. The
one new register, ``checks_armed`` in dispatch, feeds nothing but the
checks, as in the scanner and the lanes. The assertions are in the RTL and not
in a bind file because sign-off's design check fails a bench that binds into
the design ("bench/inside").

How the proofs are set up
-------------------------

- Each module is read with Yosys's read_slang, so the proof and the bench
  check the same text. Core reset is assumed at the first clock edge. test_en
  is held at 0, so scan and capture are not covered.
- Clock gates are a latch and an AND gate (formal/cells.sv), and the run is
  multiclock, so a PDR frame is half a clock cycle. The memory macros are cut
  out, and their read data is free.
- The scanner runs with the lanes' scan pipeline as a five-cycle delay from
  grant to result in one free lane. That delay is proven in two parts, dispatch
  ``scan_one_lane`` and lane ``scan_result_l5``. The scanner's six immediate
  checks are left out of its proof and stay in the bench. With them in, the
  grant-order check alone took PDR over four minutes.
- Dispatch runs with every input free except ``scan_quiet``. The proof assumes
  what the scanner proof shows, which is that the scanner is not quiet within two
  cycles of reset or six cycles of a scan grant, and only quiet after the
  health clear.

``make formal`` judges every run and fails on a failed, undecided or
timed-out proof (300 s for each module). The three modules took 77 s together,
56 s of it in the scanner, so CI runs the target. tests/run_check_cases.sh runs
the dispatch proof on a copy whose write settle count is loaded with 4 (the
fifth mutant below), and it fails on ``write_settle_six``. A second case with
no sources fails because it has no verdict.

Results
-------

Every proof uses ABC's PDR. The frame is the one at which PDR proved the
property, in half cycles, and it moves from run to run. Frames and times are
from ``make formal`` at commit cfe9e8e, and a time is for the whole module.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Invariant
     - Assertion
     - Proof
   * - dispatch scan settle reset value (dispatch.sv:255, resets to 2)
     - ``scan_settle`` is zero whenever the scanner is quiet. The scanner is never quiet within two cycles of reset or six cycles of a scan grant, nor before the 64-word health clear.
     - dispatch.sv: ``settle_not_quiet``; scanner.sv: ``quiet_after_reset``, ``quiet_after_grant``, ``quiet_after_sweep``
     - dispatch, pdr, frame 7, proved, 16 s; scanner, pdr, frames 13, 0 and 13, proved, 56 s
   * - scanner waiting count, bit 3 at 0 (scanner.sv:84)
     - Scan reads in flight equal the grants of the last six cycles, so at most six.
     - scanner.sv: ``scan_reads_counted``, ``scan_reads_six``
     - scanner, pdr, frames 33 and 2, proved, 56 s
   * - dispatch write settle count, bit 1 (dispatch.sv:262)
     - ``write_settle`` never exceeds 6, and it is non-zero for exactly the six cycles after a route write grant. Only zero is read.
     - dispatch.sv: ``write_settle_range``, ``write_settle_six``
     - dispatch, pdr, frames 3 and 15, proved, 16 s
   * - dispatch table age, bit 2 inverted (dispatch.sv:229)
     - ``table_age`` reads 15 exactly after 15 cycles of waiting in a row, and at 15 the table operation is granted or no longer ready.
     - dispatch.sv: ``table_age_sixteenth``, ``table_age_granted``
     - dispatch, pdr, frames 39 and 3, proved, 16 s
   * - dispatch write settle loaded as 4 (dispatch.sv:260)
     - Health writes reach a lane in grant order. A route write's bits come 5 cycles after its grant and a scan's clear 6 cycles after its grant. A write is granted only with no scan in the last six cycles. So no clear reaches a lane while a route write is in L2 to L5, and every later clear lands after the write's bits for any settle count.
     - lane.sv: ``clear_not_in_write``, ``write_bits_l5``, ``scan_result_l5``; dispatch.sv: ``write_when_quiet``, ``scan_write_apart``, ``write_all_lanes``, ``scan_one_lane``; scanner.sv: ``clear_after_grant``, ``quiet_after_grant``
     - each link proved on its module (dispatch 16 s, scanner 56 s, lane 2 s). ``clear_not_in_write`` itself rests on the scanner and dispatch together and is unproven as one run (bench only).
   * - lane 3 late data, bit 3 at 1 (lane.sv:36)
     - A late rank-3 clear on a lookup or resend in L3 meets a stack in L4 that is unused or matched by a pending event.
     - lane.sv: ``late_clear_unusable``
     - unproven. The lane alone fails in 5 s on a clear that no pending event explains. It needs the scanner, the event table and dispatch, and no composed proof was tried.
   * - lane 0 ``first_blocked`` inverted (lane.sv:233)
     - The health copy is never read and written at one word in one cycle.
     - lane.sv, the immediate check "health word read and written in one cycle"
     - lane, pdr, frame 1, proved for every input, 2 s

Two of these mutants are not equivalent at their own module. The write
settle count loaded as 4 breaks ``write_settle_six`` in the proof, and an
inverted ``first_blocked`` breaks the lane's own check, which it did in the
sign-off record's copy as well. Both are hidden only at the chip's ports. The
first is hidden because the clear ordering above does not depend on the settle
count. The second is hidden because the memory model returns the old word when
one word is read and written in the same cycle. That is a property of the
model and not of the design, so nothing about it is proven here.

The ring clock mux mutant (``~test_mode`` at 0) needs scan_en and test_mode
to move, and no assertion here covers it.

Hold branches of the age counters
---------------------------------

The sign-off record lists three branches of dispatch that hold an age counter
at 15 as unreachable. Only the table age branch is proven unreachable
(``table_age_granted``). The resend and scan branches are reachable at the
ports of dispatch, and the cover run reaches both in 33 half cycles. A resend
(or scan) waits 15 cycles behind beats that fill all four lanes. At 15 its age
holds the beats back, but a route table operation that is ready in that same
cycle is granted first, and the resend waits again. We did not check whether
the whole core can time a ring access to that cycle. These two are therefore
covers (``resend_age_held``, ``scan_age_held``) and not assertions, and the
sign-off record's claim stays unproven for them.

::

  PASS  dispatch_cover: 2 covers reached (smtbmc yices, 7 s)
        dispatch_cover.scan_age_held: reached in step 33
        dispatch_cover.resend_age_held: reached in step 33

Simulation
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Assertions
   * - ``signoff run --only design``
     - 14 of 14 items passed
     - -
   * - bench in Verilator, ``signoff run --only bench``, 11 runs
     - 17 of 17 items passed, 16.2 s for all runs
     - active
   * - four-state RTL run of ``check-xprop``
     - 7 of 7 passed
     - active
   * - own Verilator build of the bench with the write settle count loaded
       as 4, ring run
     - ``write_settle_six`` fires, exit 1
     - active

Note that the sign-off mutation runs leave assertions out, so these
assertions cannot catch a mutant there.

The bench does not pass in the four-state simulator, and the project does not
run it there. Without these assertions, events, ring, reset_link and saturate
end in BENCH FAIL, and workload, random, reset_core and reset_ring print BENCH
PASS but exit 1 on the lane's check "health word read and written in one
cycle", and the mismatches report unknown outputs after reset. The route
tables power up unknown in that simulator, and the four-state check binds known
power-up values for this reason, but the cause was not traced further. With
the assertions, ``late_clear_unusable`` also fires in four of those runs
(events, random, reset_link, saturate), each time with the lane checks above.

Synthesis, coverage and mutants
-------------------------------

Synthesis of this RTL (``make synth``) gives a netlist identical to that of
run 7, so the routed netlist and its equivalence proof stand. The
equivalence check itself was not rerun.

``signoff run --only coverage`` passes with lines at 99.887% (887 of 888) and
branches at 99.002% (397 of 401). The points left uncovered are the same as
on run 7: the ring node's line 88 and the three age holds above.

The mutation check was not run, since it took 43 minutes at twelve threads
in the sign-off run on run 7 and would take several hours at two. Its reader
leaves assertions out. The only other additions are ``checks_armed`` in
dispatch, which drives nothing, and a function that only the assertions call.
A mutant drawn there should be proved to change no output and be replaced, but
the draw itself can move. CI runs this check.
