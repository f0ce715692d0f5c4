--- a/model/buteo_model.sv
+++ b/model/buteo_model.sv
@@ -33,12 +33,14 @@
 
   localparam logic [15:0] CMD_WRITE = 16'h0001;
   localparam logic [15:0] CMD_READ = 16'h0002;
-  localparam logic [15:0] ID_BASE = 16'hB700;
+  localparam int METAL_REVISION = 1;           // release 1.4
+  localparam logic [15:0] ID_BASE = 16'hB700 | 16'(METAL_REVISION << 4);
 
   localparam logic [15:0] STATUS_READY = 16'h0001;
   localparam logic [15:0] STATUS_BUSY = 16'h0002;
   localparam logic [15:0] STATUS_PENDING = 16'h0070;
   localparam logic [15:0] STATUS_LINK_UP = 16'h0100;
+  localparam logic [15:0] STATUS_REPLAY_HIGH = 16'h0200;   // write one to clear
 
   // RING FRAME
   typedef struct packed {
@@ -61,7 +63,7 @@
 
   // Bits a read can return non-zero, per address
   function automatic logic [15:0] readable_bits(logic [6:0] address);
-    if (address == REG_STATUS) return STATUS_READY | STATUS_BUSY | STATUS_PENDING | STATUS_LINK_UP;
+    if (address == REG_STATUS) return STATUS_READY | STATUS_BUSY | STATUS_PENDING | STATUS_LINK_UP | STATUS_REPLAY_HIGH;
     if (address == REG_ID) return 16'hFFFF;
     if (address >= REG_DROP_NEW && address <= REG_EVENTS) return 16'hFFFF;
     return writable_bits(address);
@@ -143,6 +145,72 @@
     endfunction
   endclass
 
+  // STATUS REPLAY_HIGH
+  // The bench knows the cycle of a ring access only as a window and the fill of the replay
+  // queue only as bounds, so the model keeps the first cycle from which the bit must read 1
+  // and the first from which it may.
+  class replay_high_model;
+    longint must_from = NEVER;
+    longint may_from = NEVER;
+    longint may_high_last = LONG_AGO;   // last cycle the queue may have been high
+    longint high_first = NEVER;         // queue surely high from here ...
+    longint high_last = LONG_AGO;       // ... to here
+    int     peak = 0;                   // most entries the queue may have held since the last clear
+
+    // Upper bound on the queue's entries in cycle now
+    function void fill_bound(longint now, int entries);
+      if (entries > peak) peak = entries;
+      if (entries < REPLAY_RESEND_ONLY) return;
+      if (may_from == NEVER) may_from = now;
+      may_high_last = now;
+    endfunction
+
+    // The queue surely holds 96 entries or more from cycle first until high_until
+    function void high_from(longint first);
+      high_first = first;
+      high_last = NEVER;
+      if (first + 1 < must_from) must_from = first + 1;
+      if (first < may_from) may_from = first;
+      may_high_last = first;
+    endfunction
+
+    function void high_until(longint last);
+      high_last = last;
+      if (last > may_high_last) may_high_last = last;
+    endfunction
+
+    // A STATUS write with bit 9 at 1, performed in some cycle of [first, last]. Where the
+    // queue is surely high over the whole window the set wins whatever the cycle was.
+    function void clear(longint first, longint last);
+      bit set_wins = high_first <= first && high_last >= last;
+      if (!set_wins) must_from = high_first <= last && high_last >= last ? last + 1 : NEVER;
+      if (may_high_last < first) begin
+        may_from = NEVER;
+        peak = 0;
+      end
+    endfunction
+
+    // The bit is 0 after a core reset, and the queue is empty
+    function void core_reset();
+      must_from = NEVER;
+      may_from = NEVER;
+      may_high_last = LONG_AGO;
+      high_first = NEVER;
+      high_last = LONG_AGO;
+      peak = 0;
+    endfunction
+
+    // Values a read performed in some cycle of [first, last] may return: bit 0 for 0, bit 1 for 1
+    function bit [1:0] allowed(longint first, longint last);
+      return {may_from <= last, must_from > first};
+    endfunction
+
+    // A read that returned 1 leaves the bit set until the next clear
+    function void read(longint last, bit value);
+      if (value && last < must_from) must_from = last;
+    endfunction
+  endclass
+
   // ROUTE TABLE WITH HISTORY
   // A version of one table word (two stacks) becomes visible to lookups dispatched after the
   // write's cycle, which the testbench knows only as a window [first, last].
--- a/tb/buteo_rte_tb.sv
+++ b/tb/buteo_rte_tb.sv
@@ -154,6 +154,7 @@
   real        scan_period = 10.0;
   rng         dice;
   route_model model;
+  replay_high_model replay;
   int         lanes = 4;
   int         errors = 0;
   string      checked[$];
@@ -175,6 +176,7 @@
   longint link_release_cycle = 0;
   bit     bench_started = 0;
   bit     core_reset_seen = 0;
+  longint core_fall_cycle = 0;
 
   // SCOREBOARD STATE
   sent_head     by_tag[int];
@@ -187,6 +189,7 @@
   int           drop_resend_max = 0;
   int           naks_accepted = 0;
   int           naks_resolved = 0;
+  int           replay_bound = 0;    // NAKs taken less resends out or dropped, at least the queue's entries
   int           heads_out = 0;
   int           resends_out = 0;
   int           beats_out = 0;
@@ -236,6 +239,7 @@
   frame_t       previous_in;
   ring_request  previous_request;
   longint       last_ring_sent = 0;
+  longint       last_ring_answer = 0;
   logic [15:0]  holding[8];
   logic [15:0]  route_dest_image = 0;
   bit           ring_check_pass = 1;
@@ -487,6 +491,7 @@
     int min_rank = head_rank(entry.data) + 1;
     entry.origin.pending = null;
     naks_resolved++;
+    if (replay_bound > 0) replay_bound--;
     if (entry.epoch != epoch || entry.loss_mark != LOSS_NONE) begin
       entry.state = HEAD_LOST;
       return;
@@ -654,6 +659,7 @@
         entry.left_nak_cycles = nak_cycles;
         entry.origin.pending = null;
         naks_resolved++;
+        if (replay_bound > 0) replay_bound--;
         resends_out++;
         if (entry.origin.tag == stall_tag) begin
           out_stall_until = cycle + stall_cycles;
@@ -730,6 +736,7 @@
     if (entry.origin.pending != null) fail("bench NAKed a head twice");
     entry.origin.pending = entry;
     waiting_resends.push_back(entry);
+    replay_bound++;
     flow_naks[head_flow(data)].push_back(entry);
     if (flow_naks[head_flow(data)].size() > 64) void'(flow_naks[head_flow(data)].pop_front());
     if (entry.loss_mark == LOSS_NONE) naks_accepted++;
@@ -867,6 +874,7 @@
       end
       nak_valid <= nak_current != null;
       if (nak_current != null) nak_data <= nak_current.data;
+      replay.fill_bound(cycle, replay_bound);
 
       // Link-down events
       if (evt_valid && evt_ready === 1'b1) begin
@@ -1055,6 +1063,7 @@
     done = request.done;
     read_data = request.data;
     last_ring_sent = request.sent_cycle;
+    last_ring_answer = request.answer_cycle;
   endtask
 
   task automatic do_reg_write(logic [6:0] address, logic [15:0] data);
@@ -1067,6 +1076,7 @@
     else begin
       if (address >= REG_ROUTE_DATA && address < REG_ROUTE_DATA + 8) holding[address - REG_ROUTE_DATA] = data;
       if (address == REG_ROUTE_DEST) route_dest_image = data & 16'h83FF;
+      if (address == REG_STATUS && data[9]) replay.clear(last_ring_sent, last_ring_answer);
     end
   endtask
 
@@ -1078,6 +1088,29 @@
     else if (!done) fail($sformatf("read of register %h answered with done at 0", address));
     if ((data & ~readable_bits(address)) !== 16'h0000)
       fail($sformatf("register %h read %h, bits outside its fields set", address, data));
+    if (address == REG_STATUS && answered && done) check_replay_high(data[9]);
+  endtask
+
+  // A read that overlaps a core reset is left out, because the node answers it with done at 0.
+  function automatic void check_replay_high(logic value);
+    bit [1:0] allowed;
+    if (last_ring_answer >= core_fall_cycle && last_ring_sent <= core_release_cycle + RESET_GRACE) return;
+    allowed = replay.allowed(last_ring_sent, last_ring_answer);
+    if ($isunknown(value)) fail("STATUS.replay_high read unknown");
+    else if (value === 1'b1 && !allowed[1])
+      fail($sformatf("STATUS.replay_high read 1, but the replay queue held at most %0d entries since the last clear",
+                     replay.peak));
+    else if (value !== 1'b1 && !allowed[0])
+      fail($sformatf("STATUS.replay_high read %b, but it was set from cycle %0d and neither a clear nor a core reset came since",
+                     value, replay.must_from));
+    replay.read(last_ring_answer, value === 1'b1);
+    note_check("STATUS.replay_high against the replay queue's bound, clears and core resets");
+  endfunction
+
+  task automatic expect_replay_high(bit expected, string message);
+    logic [15:0] status;
+    read_status(status);
+    if (status[9] !== expected) fail(message);
   endtask
 
 
@@ -1289,6 +1322,7 @@
       foreach (waiting_resends[i])
         if (waiting_resends[i].loss_mark == LOSS_NONE) waiting_resends[i].loss_mark = loss_marks;
       rst_core_n = 0;
+      core_fall_cycle = cycle;
     end
     if (link) rst_link_n = 0;
     if (ring) begin
@@ -1317,6 +1351,8 @@
   function automatic void core_reset_epoch();
     epoch++;
     core_reset_seen = 1;
+    replay.core_reset();
+    replay_bound = 0;
     model.core_reset(cycle);
     epoch_events.delete();
     epoch_event_cycles.delete();
@@ -1365,9 +1401,12 @@
     repeat (4) @(posedge clk_ring);
     wait_ready();
     reg_read(REG_ID, id);
-    if (id < ID_BASE + 2 || id > ID_BASE + 4) fail($sformatf("ID register %h, 0xB702 to 0xB704 expected", id));
+    if (id[7:4] !== 4'(METAL_REVISION))
+      fail($sformatf("ID register %h gives metal revision %0d in bits 7:4, %0d expected", id, id[7:4], METAL_REVISION));
+    if (id < ID_BASE + 2 || id > ID_BASE + 4)
+      fail($sformatf("ID register %h, %h to %h expected", id, ID_BASE + 16'd2, ID_BASE + 16'd4));
     else lanes = int'(id - ID_BASE);
-    note_check("ID register 0xB700 + LANES");
+    note_check("ID register 0xB710 + LANES, metal revision 1 in bits 7:4");
     reg_expect(REG_CTRL, 16'h0000, "CTRL after reset");
     stim.choose_dests(dest_count);
     write_routes(upper_pct);
@@ -1513,6 +1552,79 @@
     return '0;
   endfunction
 
+  // NAKs of held_heads[first] to held_heads[first + count - 1], offered back to back
+  function automatic void plan_held_naks(int first, int count);
+    for (int i = first; i < first + count; i++) begin
+      planned_nak item = new();
+      item.data = held_heads[i];
+      item.due = nak_cycles;
+      item.head_left = nak_cycles;
+      nak_plan.push_back(item);
+    end
+  endfunction
+
+  task automatic wait_naks_taken(int target, int limit);
+    int waited = 0;
+    while (naks_accepted < target && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+  endtask
+
+  // REPLAY QUEUE FILL
+  // The crossbar stalls until dispatch has used up its egress credits on beats from the
+  // FIFO, so no resend can leave the replay queue. NAKs of 100 held heads then fill it to 96
+  // entries or more, and STATUS.replay_high must be set before the crossbar goes again.
+  task automatic fill_replay(string when);
+    int ready_pct = out_ready_pct;
+    int waited = 0;
+    int naks_before;
+    int count = 0;
+    bit chosen[int];
+
+    // Heads for the crossbar to hold, with every earlier NAK resent
+    nak_pct = 0;
+    out_ready_pct = 100;
+    for (int i = 0; i < 40; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 0, 255));
+    wait_link_drained(20000);
+    while ((nak_plan.size() > 0 || nak_current != null) && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    wait_cycles(300);
+
+    out_ready_pct = 0;
+    for (int i = 0; i < 30; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 0, 255));
+    wait_cycles(300);
+
+    // The newest copy of each head comes first from the back
+    late_naks_allowed = 1;
+    naks_before = naks_accepted;
+    for (int i = held_heads.size() - 1; i >= 0 && count < 100; i--) begin
+      int tag = int'(held_heads[i][115:84]);
+      if (chosen.exists(tag)) continue;
+      chosen[tag] = 1;
+      if (!by_tag.exists(tag)) continue;
+      if (by_tag[tag].pending != null || by_tag[tag].epoch != epoch) continue;
+      plan_held_naks(i, 1);
+      count++;
+    end
+    wait_naks_taken(naks_before + count, 600);
+    wait_cycles(10);
+    if (naks_accepted - naks_before < REPLAY_RESEND_ONLY)
+      fail($sformatf("replay queue fill %s: %0d NAKs taken with the crossbar stalled, %0d needed", when,
+                     naks_accepted - naks_before, REPLAY_RESEND_ONLY));
+    else begin
+      replay.high_from(cycle);
+      expect_replay_high(1, $sformatf("STATUS.replay_high clear with %0d NAKs in the stalled replay queue %s",
+                                      naks_accepted - naks_before, when));
+    end
+    replay.high_until(cycle);
+    late_naks_allowed = 0;
+    out_ready_pct = ready_pct;
+    note_check("STATUS.replay_high set by a replay queue of 96 entries or more");
+  endtask
+
   function automatic int count_log(longint first, longint last);
     int total = 0;
     foreach (out_log_cycle[i])
@@ -2044,6 +2156,7 @@
     bring_up(16, 40, 1);
     length_ns = ring ? 16 * ring_period : (link ? 16 * link_period : 16 * core_period);
     if (core && link) length_ns = 16 * ring_period;
+    if (ring && !core && !link) fill_replay("before the ring resets");
     for (int iteration = 0; iteration < iterations; iteration++) begin
       ring_request open_request;
       ring_request after_request;
@@ -2126,6 +2239,10 @@
       end
       note_check("ring access in the first ring cycle after the reset performed at most once");
       late_naks_allowed = 0;
+      if (ring && !core && !link) begin
+        expect_replay_high(1, "STATUS.replay_high cleared by a ring reset");
+        note_check("STATUS.replay_high kept over a ring reset");
+      end
 
       if (core) begin
         logic [15:0] value;
@@ -2156,6 +2273,40 @@
       finish_traffic();
     end
 
+    // A core reset in mid-traffic with replay_high set, and the first read the node performs
+    // after it. Reads refused with done at 0 while the core leaves the reset are sent again.
+    if (core && !link && !ring) begin
+      ring_request first_read;
+      int attempts = 0;
+      fill_replay("before a core reset");
+      out_ready_pct = 80;
+      nak_pct = 5;
+      link_idle_pct = 10;
+      queue_random_beats(200, 70, 5, 0, 255);
+      wait_cycles(200);
+      late_naks_allowed = 1;
+      nak_pct = 0;
+      reset_pins(1, 0, 0, 16 * core_period + 0.02);
+      do begin
+        ring_send(0, REG_STATUS, 0, first_read);
+        ring_wait(first_read, 200);
+        attempts++;
+      end while (first_read.answered && !first_read.done && attempts < 16);
+      if (!first_read.answered || !first_read.done)
+        fail("no STATUS read performed in the first ring cycles after a core reset");
+      else if (first_read.data[9] !== 1'b0)
+        fail($sformatf("STATUS.replay_high read %b in the first read after a core reset", first_read.data[9]));
+      $display("first STATUS read after the core reset performed at attempt %0d, %0d core cycles after the release",
+               attempts, first_read.answer_cycle - core_release_cycle);
+      note_check("STATUS.replay_high 0 in the first read after a core reset in mid-traffic");
+      late_naks_allowed = 0;
+      wait_ready();
+      write_routes(40);
+      reg_write(REG_CTRL, 16'h0001);
+      wait_link_drained(40000);
+      finish_traffic();
+    end
+
     // Link and core resets of their own minimum lengths, the core reset starting at every
     // nanosecond from inside the link reset to after the link side has left it, so that it
     // meets each step of the FIFO flush handshake
@@ -2415,20 +2566,32 @@
     wait_cycles(200);
     late_naks_allowed = 1;
     naks_before = naks_accepted;
+
+    // With no credit left no resend leaves the queue, which holds exactly the NAKs taken
     begin
       int first = held_heads.size() - 129;
-      for (int i = 0; i < 129; i++) begin
-        planned_nak item = new();
-        item.data = held_heads[first + i];
-        item.due = nak_cycles;
-        item.head_left = nak_cycles;
-        nak_plan.push_back(item);
-      end
+      plan_held_naks(first, REPLAY_RESEND_ONLY - 1);
+      wait_naks_taken(naks_before + REPLAY_RESEND_ONLY - 1, 300);
+      wait_cycles(20);
+      expect_replay_high(0, "STATUS.replay_high set with 95 entries in the replay queue");
+      plan_held_naks(first + REPLAY_RESEND_ONLY - 1, 1);
+      wait_naks_taken(naks_before + REPLAY_RESEND_ONLY, 300);
+      wait_cycles(10);
+      replay.high_from(cycle);
+      expect_replay_high(1, "STATUS.replay_high clear with 96 entries in the replay queue");
+      note_check("STATUS.replay_high clear at 95 replay entries and set at 96");
+      plan_held_naks(first + REPLAY_RESEND_ONLY, 129 - REPLAY_RESEND_ONLY);
     end
     wait_cycles(300);
     if (naks_accepted - naks_before != REPLAY_ENTRIES)
       fail($sformatf("%0d NAKs taken into the replay queue of 128 entries", naks_accepted - naks_before));
     note_check("back-to-back NAKs up to a full replay queue");
+
+    // A clear performed while the queue is high meets a set in the same cycle
+    reg_write(REG_STATUS, STATUS_REPLAY_HIGH);
+    expect_replay_high(1, "STATUS.replay_high cleared by a write in cycles with 128 replay entries; the set must win");
+    note_check("STATUS.replay_high set and cleared in one cycle: the set wins");
+    replay.high_until(cycle);
     first_resend = out_log_cycle.size();
     out_ready_pct = 100;
     wait_link_drained(20000);
@@ -2447,6 +2610,32 @@
     if (resends_before_new < 129 - REPLAY_RESEND_ONLY)
       fail($sformatf("new heads dispatched with the replay queue above 96 entries (%0d resends first)", resends_before_new));
     note_check("with 96 or more replay entries only resends are dispatched");
+
+    // The bit outlasts the queue, and only a write of one to bit 9 clears it
+    begin
+      logic [15:0] earlier;
+      logic [15:0] later;
+      read_status(earlier);
+      if (earlier[9] !== 1'b1) fail("STATUS.replay_high not held after the replay queue drained");
+      note_check("STATUS.replay_high held after the replay queue drained");
+      reg_write(REG_STATUS, ~STATUS_REPLAY_HIGH);
+      read_status(later);
+      if (later[9] !== 1'b1) fail("STATUS.replay_high cleared by a STATUS write with bit 9 at 0");
+      if ((later ^ earlier) & ~STATUS_REPLAY_HIGH)
+        fail($sformatf("STATUS read %h before and %h after a write of %h; its other bits are read-only", earlier, later,
+                       ~STATUS_REPLAY_HIGH));
+      reg_write(REG_STATUS, STATUS_REPLAY_HIGH);
+      read_status(later);
+      if (later[9] !== 1'b0) fail("STATUS.replay_high still set after a STATUS write with bit 9 at 1");
+      if ((later ^ earlier) & ~STATUS_REPLAY_HIGH)
+        fail($sformatf("STATUS read %h before and %h after a write of %h; its other bits are read-only", earlier, later,
+                       STATUS_REPLAY_HIGH));
+      reg_write(REG_STATUS, 16'hFFFF);
+      read_status(later);
+      if (later !== (earlier & ~STATUS_REPLAY_HIGH))
+        fail($sformatf("STATUS read %h after a write of ffff, %h expected", later, earlier & ~STATUS_REPLAY_HIGH));
+      note_check("STATUS writes: bit 9 at 1 clears replay_high, bit 9 at 0 and the other bits change nothing");
+    end
     check_counters();
   endtask
 
@@ -2459,6 +2648,7 @@
     dice = new(seed);
     stim = new(dice);
     model = new(MIN_PASS);
+    replay = new();
     for (int i = 0; i < 8; i++) holding[i] = 0;
     fork
       begin
