Buteo-RTE design review
=======================

Each row is a fault shown by working a concrete case through the design, R1
to R11 in the architecture before design work began, C1 to C5 in Buteo-RTE
plan, and P1 to P6 in the macro clock gates of release 1.2, with its fix now
in the plan or in Buteo-RTE interface. P7 to P13 are a review of the plan's
Designed trunk section, read after trials T1 to T6 were run. The release
keeps the builder's tree, so their fixes stay open until a trunk is built
again. E1 to E11 are a review of metal revision 1, read from the first
text of its interface rules and the plan as it stood before its Metal
revision 1 section was written. The text was corrected from them, while
the testbench patch, begun from the first text, was being written. O1 to
O12 are a review of the output stage of release 2.0, read from the first
text of its Egress section and the interface while the RTL change was
being written. H1 to H3 and S1 to S4 are a review of release 2.2's register
ring handshake through resets and its stream dispatch at three lanes, read
from the first text of the plan's Resets and Lookup pipeline sections while
the RTL was being changed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 15 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - With ``out_ready`` registered at the pin, the block learns of a taken
       beat one cycle late. It can neither load the next beat nor hold the
       current one safely, so ``out_valid`` drops every other cycle and the
       link runs at 0.705 beats/ns.
     - high
     - ``out_ready`` drives the output register's clock-gate enables and the
       buffer read pointer directly (333 ps at SS). Only the credit to
       dispatch is registered.
     - workload, random
     - passing (bench workload, random)
   * - R2
     - After an ``out_ready`` stall with the FIFO full, eight credits cover
       only eight beats of a loop of about ten cycles, so the egress falls to
       1.13 beats/ns.
     - medium
     - Buffer depth derived from the credit loop in the plan (10 entries,
       5,120 flops), and carried in the cell estimate.
     - workload (lookup rate after a stall)
     - passing (bench workload)
   * - R3
     - At two lanes and full link rate the FIFO never empties. No scan read
       issues, events never retire, ``evt_ready`` stays low, and NAKs fill
       the queue. At four lanes resends starve the same way when the crossbar
       takes 65% of cycles.
     - high
     - An age counter per kind of waiting work. After 16 cycles the FIFO beat
       is held back one cycle, which bounds a scan pass at 16,393 cycles from
       the event's acceptance, plus 36 for each route write.
     - saturate
     - passing (bench saturate)
   * - R4
     - A ring write gives a destination already passed by the scan a stack
       through a failed hop, with its health bit set. Once the event retires,
       heads use the failed link.
     - high
     - A route write is a lane operation in every copy in one cycle, from a
       holding register. Its new stacks are compared with the pending events
       and their health bits written from the result.
     - events
     - passing (bench events)
   * - R5
     - The clock controllers' synchronizer and pulse counter run on the port
       clock. On a chain they lose bits in shift, and a capture gives 0, 1 or
       3 pulses.
     - high
     - The controllers' flops stay off the chains. The counter is cleared
       while the synchronized ``scan_en`` is high.
     - controller bench, scan shift simulation on the final netlist
     - passing (controller bench on the RTL and on run 7's routed netlist,
       also with its delays at SS and FF; chain flush of all eight chains on
       the routed netlist, runs route-4 and 6)
   * - R6
     - A reset of one side of the ring handshake clears its toggle while the
       other keeps its value. A ring reset then starts an access that no
       master sent, and a core reset repeats the last one.
     - high
     - Peer resets between the sides. A side leaving reset loads its toggle
       from the other's synchronized toggle, and an access in flight is
       dropped.
     - reset_core, reset_ring, ring
     - passing (bench reset runs)
   * - R7
     - A link reset clears the write pointer in the same edge that launches
       the peer reset. The two cross on separate synchronizers, so the core
       can see a pointer of 0 for one cycle and read an old entry again.
     - high
     - The flush is a handshake. The other side stops and acknowledges before
       both pointers are reset. The minimum reset lengths follow from it.
     - reset_link, reset_core, reset_all
     - passing (bench reset runs)
   * - R8
     - A ready taken from fullness alone accepts a second transfer while the
       first still sits in the pin register, and that transfer finds no
       entry. Events and the replay queue both overflow this way.
     - high
     - Each ready counts the transfers already accepted into pin registers
       and later stages.
     - backtoback
     - passing (bench backtoback)
   * - R9
     - At two lanes the core is about 330 x 165 um, too low for two tiers of
       84 um macros. At three lanes the south band is about 17 um, too shallow
       for the FIFO and replay macros.
     - high at 2 or 3 lanes
     - The floorplan script derives the arrangement from ``LANES`` (R90 route
       macros at two lanes, FIFO and replay macros in the north band at
       three) and stops before placement when it does not fit.
     - floorplan run at the chosen ``LANES``, floorplan check in CI
     - four lanes checked by the floorplan check; two and three lanes not run
   * - R10
     - L4 as first planned needs about 656 ps with clock-to-output, setup,
       derate and uncertainty, before the event-table wires from the spine,
       while L3 leaves about 290 ps unused.
     - medium
     - The per-hop equality moves into L3 after the bank select, against a
       copy of the event table in each lane.
     - placed timing at SS, L3 and L4 paths in the run record
     - met at placement (run place-1)
   * - R11
     - The farthest sinks lie about 435 um from the clock pins with no buffer
       sites over the macros. A conventional tree gives 370 to 405 ps against
       the 380 ps limit, before derate.
     - medium
     - Both controllers stand under the clock pins with no buffer on the port
       nets, and the tree is built from the controller's OR output with SLVT
       buffers, a 40 ps skew bound and leaves at 45 ps of slew (Buteo-RTE
       plan, Clock insertion and skew).
     - insertion and skew check on the routed layout in every mode
     - met: 362.4 ps at SS from the clock pin with the derate, 373.0 ps for
       scan_clk in shift, skew 49.3 ps on clk_core, 59.2 ps on clk_link and
       53.5 ps in shift (run 9, own clock-tree check); the aims of 350 and
       50 ps are not met and stay on the open list
   * - C1
     - A flow stops draining while a NAK of one of its earlier heads can
       still arrive, so new heads of the flow overtake that head's resend.
     - high
     - A flow stays draining until its newest resend has left and
       ``NAK_HOLD`` (64) further cycles with ``nak_ready`` high have passed.
     - replay (late NAK), Murphi replay model
     - passing (bench replay, replay model)
   * - C2
     - A scan read of the old stack produces a clear that lands after a route
       write, and disables the new stack just written.
     - medium
     - Route write and scan interlock in dispatch. The write waits for every
       outstanding scan read and clear, and no scan read starts until its
       health bits are written.
     - events, lane assertion, Murphi lane model
     - passing (bench events, lane model)
   * - C3
     - A core reset during a scan discards the pending events but keeps the
       health bits, so routes through the failed link stay marked healthy.
     - high
     - Every health bit is cleared after a core reset, and ``CTRL.enable``
       stays low until the manager has rewritten its routes.
     - reset_core
     - fixed and passing (bench reset_core)
   * - C4
     - With the replay queue full, ``nak_ready`` is low. If the crossbar then
       holds ``out_ready`` low until it can return its NAKs, neither side
       moves.
     - high
     - ``out_ready`` never depends on ``nak_ready`` (Buteo-RTE interface,
       Output beats). With 96 or more entries queued, dispatch takes no new
       beats and sends only resends.
     - saturate, Murphi replay model
     - passing (bench saturate, backtoback, replay model)
   * - C5
     - Forwarding gives the health bit of a newly written stack to a lookup
       that read the old stack, which can then route over a failed link.
     - high
     - Route-write health bits are written at the write's L4, so forwarding
       reaches only lookups dispatched after the write.
     - events, lane assertion
     - passing (bench events, lane assertion)
   * - P1
     - Every insertion and skew figure of the plan came from layouts whose
       62 macro clock pins were plain leaves. Behind a gate each pin needs
       its branch reached one gate delay earlier, with clk_link skew at
       59.2 ps against 60 and shift insertion at 373.0 ps against 380.
     - high
     - The layout was built again with the gates. On the die sized from
       the new area the tree came out a level deeper, so release 1.2 keeps
       release 1.1's outline, and the core controller's scan gate is sized
       and placed as its fast gate.
     - own clock-tree check, runs/closure_3.rst
     - fixed on run 10 (371.6 ps in func, 374.0 ps in shift, skew 43.3 ps
       at most)
   * - P2
     - The plan said the enable arrives a gate delay earlier. The gate's
       clock comes a gate delay ahead of the macro's, so the enable's
       deadline moves earlier, and no budget covered the enable paths.
     - medium
     - Sentence corrected. Each gate's enable is timed by the cell's
       clock-gating check in every mode; the worst slack by macro kind is
       reported with scripts/macro_gate_slack.tcl.
     - sign-off slack, runs/signoff_8.rst
     - fixed (at least +74.7 ps of setup at SS and +84.3 ps of hold at FF
       on run 10)
   * - P3
     - Which enable drives which of the 30 register-file clock pins was not
       stated. A FIFO ``wclk`` gate enabled from clk_core would be an
       unsynchronized crossing into a clock-gating check.
     - low
     - Table of clock pins, clocks and enables in the plan, Memories. Every
       enable is made in the clock that it gates.
     - sign-off crossings
     - fixed
   * - P4
     - The plan still called 4740df2 the RTL freeze while release 1.2
       changes ``rtl/``, and did not say whether the change is an ECO.
     - medium
     - The plan's RTL freeze names the new freeze (18c1b4b) and its reason.
       Release 1.2 is a new release, built and signed off again from
       synthesis, not an ECO on the routed database.
     - whole sign-off run, runs/signoff_8.rst
     - fixed
   * - P5
     - A proof that no macro clock edge comes without an access also holds
       for a gate that never opens.
     - low
     - ``macro_clock`` proves both directions on both wrappers. The wrapper
       assertions are live in every bench run on the RTL.
     - make formal, check cases formal_read_clock_free and
       formal_read_wrong_clock
     - passing
   * - P6
     - The plan's IR split still used an estimate of 40 mW of cell power.
     - low
     - IR split updated with the measured figures.
     - sign-off IR and power, runs/signoff_8.rst
     - fixed
   * - P7
     - The total row of the trunk budget is called equal at every tap by
       design, but only the stage count is equal. An arm tap sits behind
       117 um of arm and 106 um of tap wire, while the spine buffer stands
       beside the centre and its taps lie within about 55 um of it (half
       the way from the tier channel to the south band). On T4 the spine
       taps saw their input at 173.0 to 177.0 ps and the arm taps at 207.2
       to 220.2 ps, 30 to 47 ps apart before any builder level, and the
       builder does not even out fixed taps. The places also hold only at
       four lanes. At three lanes the script puts the east arm buffer at
       the centre of lane 2's tile, about 60 um from the spine against 117
       um on the west, with its two taps straight above and below it. At
       two lanes the R90 route macros form three rows and the script stops.
       The trunk script was run on run 10's placement only.
     - high
     - Open. The spine taps need a delay matched to the arm taps (a longer
       wire or one more stage), or their loads must move to the arm taps.
       The plan's total row should not claim equal arrival.
     - T4 tap inputs in the run record Designed clk_core trunk, trials T1
       to T6, for four lanes. Three and two lanes need the clock tree stage
       with the trunk at those lane counts, not run.
     - open
   * - P8
     - The budget's stage rows lie below the trial that it cites. It takes
       a BUFx24 stage as 28 to 37 ps plus 7 to 20 ps of wire (T3) and gives
       the centre and arm stages 37 ps each, while T3 took 45.5 ps from the
       centre buffer's input to the arm buffer's and 56.4 ps from there to
       the tap. T3 reached its tap at 203.5 ps against the 148 ps that the
       first four rows allow, so with the table's own 90 and 110 ps below
       the tap it totals 403.5 ps, and the aim was out of reach before T4.
       The gate and leaf row (110 ps) is also under run 8b's typical path
       (41 and 74 ps). The T4 column reads 14.8 ps above the own clock-tree
       check on run 10, so it is not on the aim's basis, and its total
       starts at 369.6 ps where the run record gives the taps' latest sinks
       from 327.1 ps.
     - medium
     - Open. The stage rows should come from T3 and T4, with the trial
       figures put on the own check's basis. The plan's stage sentence and
       total row need correcting.
     - T3 stage arrivals and T4 tap figures in the run record Designed
       clk_core trunk, trials T1 to T6. The T4 reports would settle the
       total, not read for this row.
     - open
   * - P9
     - The last paragraph of Designed trunk names three changes that a 350
       ps trunk would need, and no budget shows that they reach it. T3
       already had a spine buffer right after the OR (its input 7.5 ps after
       the OR output), and the OR input to the centre buffer still took
       68.8 ps, 3.6 ps less than T4 without that buffer and 28.8 ps over the
       40 ps row. The first stated cause implies the opposite, that the
       extra stage costs time. None of the three changes touches the gate
       and leaf row (median 122 ps on T4 against 110), nor the early spine
       taps of P7, and the nearest-tap rule that left 6,126 sinks on one
       spine tap puts no bound on the levels below a tap.
     - medium
     - Open. The plan's first cause and last paragraph need correcting. A
       new trial needs a budget per stage from measured figures, a limit on
       the sinks of a tap and spine taps matched to the arms.
     - T3 and T4 in the run record give the OR to centre figures. A trial
       with the three changes would cover the rest, not built.
     - open
   * - P10
     - The trials read no hold. The chains are stitched by place and then
       ordered leaf by leaf within each run of one domain, but the taps cut
       through units (egress registers hang on the spine and east arm taps),
       so every run that crosses a tap boundary keeps a hop between taps.
       On T4 the taps' latest sinks spread from 327.1 to 424.4 ps and the
       routed clk_core skew was 139.3 ps at SS, against 43.2 ps on run 10
       read the same way. Scan-input hold buffers fell from 18,476 to about
       1,500 only once hops shared leaves. Functional paths between taps
       (dispatch into the lanes, lanes into egress) see the same skew, and
       their hold buffers take setup margin. In shift, the paths between
       clock domains have a hold check on one clock, and the trunk moves
       clk_core later (latest 424.4 against 386.4 ps in func) while the
       clk_link and clk_ring trees stay as they are.
     - high
     - Open. The chains should be ordered tap by tap before leaf by leaf,
       and hold read at FF in every mode, with the hold buffer count
       against run 10.
     - Routed hold at FF in func, capture and shift after the routed ECO on
       a trunk layout, and the scan flush on its netlist. Not run.
     - not built
   * - P11
     - The plan says shift uses the same trunk through the scan gate, but
       the budget has no shift column and no trial measured shift. The
       budget's first row (34 ps) is the fast gate's path. scan_clk enters
       at the test ports west of the clock pins and passes the scan gate,
       which stays an LVT cell until the routed ECO gives it the fast gate's
       SLVT cell and a place beside the OR, and no trial went through that
       ECO. Before that change shift ran 10.9 ps behind func (373.1 against
       362.2 ps, run 8b), and shift is the latest mode on run 10 as well
       (374.0 ps). T4's 424.4 ps in func does not bound shift from above.
     - medium
     - Open. The budget needs a shift row from the scan_clk pin through the
       scan gate, and a trunk trial must go through the routed ECO. The
       plan's sentence on shift needs correcting.
     - Own clock-tree check in shift at SS and FF on a trunk layout after
       the routed ECO, not run.
     - not built
   * - P12
     - The trunk script leaves the sixteen output clock gates where
       placement put them and hangs each whole on its nearest tap. They stay
       leaf gates, but on taps whose inputs differ by 30 to 47 ps (P7). The
       port budgets count from the mean clock arrival at the block's
       registers (Buteo-RTE integration notes, Port budgets), while the
       plan's Ports section says the port registers. T4 moved that mean
       17.3 ps later (382.1 against 364.8 ps on run 10 read the same way),
       which is about the whole +17.4 ps of run 10's worst setup path,
       ``out_ready`` into ``u_egress.g_out[0]``, unless that gate's clock
       moved as much. A pin register clocked as late as T4's latest sink
       (424.4 ps, 42.3 ps after its mean) needs that much hold delay behind
       its pin, since every input has a minimum delay of 0 ps at the mean.
       The proposed copies per tap would copy these gates too unless they
       are excluded, spreading ``out_ready`` over about 200 enable pins
       clocked about 85 ps before the mean.
     - high
     - Open. The plan's last paragraph should exclude the sixteen output
       gates from the copies, and its Ports sentence should name the mean
       that the constraints use. A trunk must put every output gate and its
       register on one tap, and read the mean and the port skew.
     - Setup at SS in func and capture on ``out_ready``, hold at FF on the
       clk_core inputs and port skew, on a trunk layout after the routed
       ECO. Not run.
     - not built
   * - P13
     - Bank gates copied by hand before the tree change the netlist that
       equivalence reads. The project's proof folds each copy into its
       original by the repair's instance names and maps the copy's output
       net onto the original's, without comparing their enables, and the
       two jobs that relate the copies to the routed netlist give no answer
       on run 10 (Buteo-RTE integration notes, Sign-off state). A copy named
       as the repair names its own but wired to another bank's enable is
       folded away, and the RTL proof still passes. One named otherwise is
       a clock gate without a partner, and the RTL proof fails. A copy with
       its test enable tied low passes every job, because equivalence holds
       ``scan_en`` at 0, and only stops the shift clock of its registers.
     - medium
     - Open. The copy step must name copies as the repair does, and a check
       must compare each copy's clock, enable and test enable nets with its
       original's, shown to fail once on a copy with a wrong enable.
     - Equivalence and the scan flush on a netlist with the copies, with
       the wrong-enable and tied test-enable cases. Not built.
     - not built
   * - E1
     - "Performed in cycle n" was not tied to anything at the pins. The
       toggle handshake takes a number of core cycles that depends on the
       clock phase, so a model that predicts one exact value of bit 9 for
       a read near a set fails at random.
     - medium
     - The interface defines the cycle in which an access is performed (the
       write takes effect at the edge that ends it, the read takes its data
       in it) and says that a ring master cannot place it exactly.
     - every STATUS read of the patched bench, bounded by its access
       window; ``make formal`` (replay_flag)
     - fixed in text
   * - E2
     - "The queue holds 96 entries" has two readings, the entries written
       and those claimed by accepted NAKs, and "full" elsewhere means 128.
       Models could differ by a cycle on the set, or read the bit as
       ``nak_ready`` having fallen.
     - medium
     - The bit follows exactly the threshold at which dispatch takes no new
       beats, set whether or not beats waited, and the full queue of 128 is
       named as a different condition.
     - backtoback (95 and 96 entries)
     - fixed in text
   * - E3
     - "A set and a clear in the same cycle leave the bit at 1, so no
       high-water period is lost" overstates the rule. A whole high period
       can begin and end between a read and the clear that follows it, and
       is then cleared unseen.
     - medium
     - The text narrows the rule to the cycle of the clear, states that such
       a period is not reported, and says that a write answers with data 0.
       A read-and-clear in one access would change the function and was not
       taken.
     - backtoback (clear while high); ``make formal`` (replay_flag) (flag_set)
     - fixed in text
   * - E4
     - The table row "set and clear in one cycle n" can be read with the
       bit rising in n, which gives the opposite outcome to the prose.
     - low
     - The row names the queue high in cycle n and the clear performed in
       cycle n.
     - ``make formal`` (replay_flag) (flag_set, which fails on a clear that wins)
     - fixed in text
   * - E5
     - A clearing write while the queue stays high is answered with
       ``done`` at 1 and has no effect, which the lead sentence contradicted
       and no row covered. A manager believes the bit is 0.
     - medium
     - A sentence and a row of "Where requests meet" state it, and the bit
       can be cleared only once the queue holds fewer than 96 entries.
     - backtoback (clear performed while the queue is high)
     - fixed in text
   * - E6
     - A clearing write dropped by a ring reset may already have been
       performed. A master that repeats it can erase a later high period.
     - low
     - The text says that such a request may or may not have been performed
       and that the manager reads ``STATUS`` again before repeating it.
     - reset_ring (bit kept through each ring reset)
     - fixed in text
   * - E7
     - A clearing write that meets a core reset is answered with ``done`` at
       0 although it may have been performed.
     - low
     - The text states that the bit ends at 0 either way, since the core
       reset clears it.
     - reset_core (first read after the release)
     - fixed in text
   * - E8
     - ``STATUS`` was listed as RO with a writable bit, and "reads of them
       return 0" could be read as every read-only bit reading 0.
     - low
     - Access RO/W1C, every other bit read-only, and reads of unused
       addresses and bits return 0.
     - backtoback (writes of 0xFDFF and 0xFFFF, other bits read-only)
     - fixed in text
   * - E9
     - The worked example "a read in cycle n, when the queue becomes high
       for the first time in cycle n, returns 0" is wrong when an earlier
       period has not been cleared.
     - low
     - The example counts from the last clear or reset.
     - ``make formal`` (replay_flag) (flag_read, flag_set)
     - fixed in text
   * - E10
     - "0 in the first cycle after the reset" did not say whether the pin
       or the synchronized reset is meant.
     - low
     - The bit is 0 from the first cycle in which the synchronized core
       reset is released.
     - reset_core (read in the first cycle after it)
     - fixed in text
   * - E11
     - The plan had no section for the change: no ECO netlist, no sign-off
       scope and no run for the bit, while the interface gave a revision 1
       ID at every LANES value.
     - medium
     - Plan, Metal revision 1: the patch logic with its spare cells and
       nets, the routing with every other net held, the changed layers, and
       the bench patch. The ECO is made for the four-lane layout of release
       1.3, and the ID of revision 1 at two and three lanes holds for the
       patched RTL only.
     - bench patch of metal revision 1; sign-off of the ECO configuration
     - fixed in plan
   * - O1
     - The plan returned a credit only when the crossbar takes a beat. An empty
       beat (all heads dropped) is skipped, never taken, so its credit would
       be lost, and after nine such beats dispatch would stop for good. A
       transfer and a skip can also fall on the same edge.
     - high
     - The credit count already takes one back for a skip, and two at one edge
       for a transfer and a skip. Egress and Egress buffer depth now say so.
     - ``saturate`` (resends dropped at rank 3); ``make formal``
       (egress_output: credit count equal to release 1.4's in every cycle)
     - fixed in text
   * - O2
     - ``head_go`` was called "a buffered beat that has a head". Read as any
       buffered beat, an empty beat at the read pointer with a good one
       behind it would be sent.
     - medium
     - ``head_go`` and ``skip`` are defined on the same entry, the read
       pointer's or L7's when the buffer is empty (Egress table).
     - ``random``, ``saturate``; ``make formal`` (egress_output)
     - fixed in text
   * - O3
     - The plan gave no next-state equations, and ``load`` was no longer
       defined. A read pointer moved on the gate enable would skip a waiting
       beat in every stall cycle.
     - medium
     - Egress gives ``take``, ``load``, the gate enable, the data select,
       ``out_valid``, the read pointer and the credit as a table.
     - ``make formal`` (egress_output, from reset with ``out_ready`` free);
       ``random``
     - fixed in text
   * - O4
     - The test enable of the bank gates was not stated, so the capture
       response and the claim of unchanged behaviour were open.
     - medium
     - Egress states it: ``scan_en``, so in capture the gates follow
       ``head_go`` and the flops capture ``load ? head : Q``, as in release
       1.4.
     - scan flush through every chain (own checks); four-state simulation
     - fixed in text
   * - O5
     - In capture ``out_ready`` reaches the output flops' data, and an X on it
       would reach up to 512 flops.
     - medium
     - As before the change, where it reached the gate enables of the same
       flops: ``out_ready`` is held by the tester in shift and capture, like
       every functional input (Egress; ``held_inputs`` in the scan
       constraints).
     - not run: no capture simulation with X on ``out_ready``
     - open
   * - O6
     - The 333 ps of ``out_ready`` were given only as a total, with 512
       selects up to about 200 um from the pin, and the read-select row left
       out the new multiplexer.
     - medium
     - Egress gives a budget by stage (210 ps of 333), and the row of the
       timing budget takes the multiplexer.
     - sign-off timing at SS (setup at the output ports) and FF (hold);
       ``check-hold-buffers``
     - fixed in plan
   * - O7
     - The power cost named only the stall cycles with a head waiting, with no
       figure, and left out the buffer tree of ``out_ready`` and the
       multiplexers' leakage.
     - low
     - Egress names all three, and the cost is measured on the workload.
     - ``workload`` power, runs/power_3.rst
     - fixed in text
   * - O8
     - Designed trunk still said that the output gates must stay out of the
       copies, against Egress.
     - low
     - The sentence is removed.
     - own clock-tree check
     - fixed in text
   * - O9
     - Whether the 512 data flops are reset was not stated.
     - low
     - Egress: only ``out_valid``, the pointers, L7's empty mark and the
       credits are reset, and the data while ``out_valid`` is low is not
       defined.
     - ``make formal`` (egress_output compares ``out_data`` only while
       ``out_valid`` is high); ``reset_core``
     - fixed in text
   * - O10
     - "``out_valid`` falls in the first cycle of the reset" does not say
       whether the pin or the synchronized reset is meant.
     - low
     - Not changed by the redesign and left as it stands.
     - ``reset_core``
     - open
   * - O11
     - The interface sentence on ``out_ready`` described the inner structure
       and held only when a beat was waiting.
     - low
     - Buteo-RTE interface, Ports: stated as port rules (no input reaches an
       output without a register; a waiting beat is on ``out_data`` in the
       cycle after the transfer).
     - ``backtoback``, ``random``
     - fixed in text
   * - O12
     - The redesign adds cells and changes ``rtl/``, so it cannot be a metal
       revision, and the plan named no release or reason.
     - low
     - RTL freeze: release 2.0, its reason and its reruns.
     - the sign-off run of release 2.0
     - fixed in plan
   * - H1
     - The first text let the ring side take a request while its reset was
       high and its flag still low. A request taken in the first cycle of a
       ring reset would change the toggle at the edge where the flag rises,
       and a sample of only the toggle would start an access with no flag.
     - high
     - Resets: no request is taken while the reset or the flag is high, so
       the toggle and the flag never change at one edge. The RTL took no
       request under its reset already.
     - ``reset_overlap`` (``make check-crossing-units``); ``make model``
       (ring, and ring_take_under_flag as a counterexample)
     - fixed in text
   * - H2
     - The text did not say that the synchronizers keep following the other
       side through a reset of their own, nor that the core copies the
       toggle in every cycle of its reset. With either missing, a core reset
       alone, or one released just after a ring reset's flag, repeats the
       last access.
     - medium
     - Resets: the synchronizer flops have no reset, and the core copies the
       toggle in every cycle of its reset and while it sees the flag.
     - ``reset_overlap``; ``make model`` (ring)
     - fixed in text
   * - H3
     - The text did not say when the core takes the request fields. Taken a
       cycle after it first sees the toggle, they could be cleared by a
       ring reset 4 ns after the toggle.
     - low
     - Resets: the request fields are never reset and change only when a
       request is taken, and the core loads them in the first cycle in
       which it sees the toggle.
     - ``answer`` and ``reset_overlap`` (``make check-crossing-units``)
     - fixed in text
   * - S1
     - At two and three lanes the last slots of a beat reach L7 in cycle 8,
       so the bound is met with no cycle in reserve. The testbench's
       port-to-port figure, less its 5 and 1 cycles, can then read 9 when
       the link-to-L0 phase takes 6 cycles.
     - medium
     - Lookup pipeline: at two and three lanes the bound is met with no
       cycle in reserve. The testbench's figure is an upper bound, and its
       latency check is made on isolated beats.
     - ``workload`` at 2, 3 and 4 lanes (``make check-bench-lanes``)
     - fixed in text
   * - S2
     - The core reset list named no carry or position within the L0 beat,
       so a carried slot could survive a core reset and leave ahead of the
       first new beat.
     - medium
     - Resets: ``rst_core_n`` clears the position within the L0 beat and
       the carried slots. Lookup pipeline: a link flush clears them too,
       and the position is cleared whenever L0 is empty.
     - ``reset_core`` and ``reset_link`` at 3 lanes; ``make formal``
       (dispatch at 3 lanes)
     - fixed in text
   * - S3
     - Only the drain hold was said to hold the carried slots. If the age
       hold, a table operation or a missing credit held only the L0 beat, a
       scan read could wait 17 cycles and a table operation could not take
       every lane.
     - low
     - Lookup pipeline: carried slots are held with the L0 beat by every
       hold that applies to it.
     - ``make formal`` (dispatch at 3 lanes); ``events`` and ``saturate`` at
       3 lanes
     - fixed in text
   * - S4
     - No testbench run went at three lanes, where the stream is the only
       new logic, so the stream's reset cases were untested.
     - medium
     - Every run also goes at three lanes in CI, and ``reset_link`` covers a
       partly issued beat at two and three lanes.
     - ``make check-bench-lanes BENCH_LANES=3`` (in CI)
     - fixed
