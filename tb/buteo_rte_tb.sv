`timescale 1ns/1ps

module buteo_rte_tb;
  import buteo_model::*;

  // Pipeline lengths outside the lookup pipeline, from the Buteo-RTE plan, Lookup pipeline
  parameter int FRONT_CYCLES = 5;    // in_* transfer to the FIFO output register, 5 or 6
  parameter int BACK_CYCLES = 1;     // egress register to out_valid with the output buffer empty
  parameter int MARGIN = 1;          // slack on both ends of every timing window
  parameter int MIN_PASS = 256;      // 1,024 scan reads, at most four a cycle
  parameter int MAX_ERRORS = 30;

  localparam int RESET_GRACE = 5;    // own-clock cycles for a reset to reach the pins
  localparam int LOSS_NONE = 0;

  localparam int HEAD_WAITING = 0;
  localparam int HEAD_LEFT = 1;
  localparam int HEAD_DROPPED = 2;
  localparam int HEAD_LOST = 3;

  // RECORDS
  typedef class resend_entry;
  typedef class beat_group;

  class sent_head;
    logic [127:0] data;
    int           tag;
    int           slot;
    int           lane;
    longint       in_cycle;
    longint       in_nak_cycles;
    int           epoch;
    int           state;
    longint       out_cycle;
    bit           carried;      // three lanes: issued a cycle after the first slots of its beat
    beat_group    group;
    resend_entry  pending;
  endclass

  class beat_group;
    sent_head heads[$];
    int       loss_mark;
    longint   in_cycle;
    int       front = -1;       // core cycles from the in_* transfer to L0, -1 where an edge of each clock met
    bit       after_heads;      // an earlier part of the beat holds heads, so this part is dispatched a cycle later

    // Three lanes, where the group is a whole input beat. A position counts stream slots
    // from a cycle boundary, so slot k stands at offset + k and leaves in lane position % 3.
    int       serial;           // every beat taken from the link counts, empty ones too
    int       fresh_serial;     // first beat taken after the latest reset, which starts the stream
    int       offset = -1;      // position of slot 0, known once a head has left
    int       closed = -1;      // last position of the cycles already issued
  endclass

  class resend_entry;
    sent_head     origin;
    logic [127:0] data;
    longint       accepted;
    longint       accepted_nak_cycles;
    int           state;
    longint       left_cycle;
    longint       left_nak_cycles;
    int           loss_mark;
    int           epoch;
  endclass

  // First new head of a flow to leave after the flow's newest resend
  class drain_watch;
    int          flow;
    resend_entry entry;
    sent_head    first;
    longint      first_out = -1;
  endclass

  class planned_nak;
    logic [127:0] data;
    longint       due;
    longint       head_left;
  endclass

  class planned_event;
    logic [47:0] prefix;
    int          len;
    longint      not_before;
  endclass

  class ring_request;
    frame_t      frame;
    bit          taken;
    bit          answered;
    bit          dropped;
    bit          done;
    logic [15:0] data;
    longint      sent_cycle;
    longint      answer_cycle;
    longint      sent_ring;
    realtime     taken_at;
  endclass

  // PORTS
  logic         clk_core = 0;
  logic         clk_link = 0;
  logic         clk_ring = 0;
  logic         scan_clk = 0;
  logic         rst_core_n = 0;
  logic         rst_link_n = 0;
  logic         rst_ring_n = 0;
  logic         in_valid = 0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 0;
  logic [511:0] out_data;
  logic         nak_valid = 0;
  logic         nak_ready;
  logic [127:0] nak_data = '0;
  logic         evt_valid = 0;
  logic         evt_ready;
  logic [47:0]  evt_prefix = '0;
  logic [3:0]   evt_len = '0;
  logic         ring_in_valid = 0;
  logic [39:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  buteo_rte dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_ring_n     (rst_ring_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .nak_valid      (nak_valid),
    .nak_ready      (nak_ready),
    .nak_data       (nak_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_prefix     (evt_prefix),
    .evt_len        (evt_len),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESET PIN CHECKERS
  reset_pin_quiet u_reset_pin_quiet_core (.rst_n_in(rst_core_n), .test_mode, .scan_en, .scan_clk);
  reset_pin_quiet u_reset_pin_quiet_link (.rst_n_in(rst_link_n), .test_mode, .scan_en, .scan_clk);
  reset_pin_quiet u_reset_pin_quiet_ring (.rst_n_in(rst_ring_n), .test_mode, .scan_en, .scan_clk);

  // RUN STATE
  string      test_name = "workload";
  bit         debug = 0;
  int         seed = 1;
  real        core_period = 0.709;
  real        link_period = 1.0;
  real        ring_period = 4.0;
  real        scan_period = 10.0;
  rng         dice;
  route_model model;
  replay_high_model replay;
  int         lanes = 4;
  int         errors = 0;
  string      checked[$];

  longint cycle = 0;
  longint nak_cycles = 0;
  longint nak_cycle_of[4096];        // core cycle that ended each nak_ready-high cycle, by count
  realtime core_edge_time = -1.0;
  longint link_cycle = 0;
  longint ring_cycle = 0;

  // RESET STATE
  int     epoch = 0;
  int     loss_marks = 0;
  bit     lost_mark[int];
  longint core_low_cycles = 0;
  longint link_low_cycles = 0;
  longint core_link_low_cycles = 0;
  longint ring_low_cycles = 0;
  longint core_release_cycle = 0;
  longint link_release_cycle = 0;
  bit     bench_started = 0;
  bit     core_reset_seen = 0;
  longint core_fall_cycle = 0;

  // SCOREBOARD STATE
  sent_head     by_tag[int];
  beat_group    waiting_groups[$];
  int           stream_serial = 0;
  int           stream_fresh_serial = 0;
  bit           stream_fresh_due = 1;
  beat_group    stream_known;        // latest beat whose offset is known
  int           stream_joins = 0;
  int           stream_offsets_seen[3];
  resend_entry  waiting_resends[$];
  resend_entry  flow_naks[256][$];
  int           drop_new_min = 0;
  int           drop_new_max = 0;
  int           drop_resend_min = 0;
  int           drop_resend_max = 0;
  int           naks_accepted = 0;
  int           naks_resolved = 0;
  int           replay_bound = 0;    // NAKs taken less resends out or dropped, at least the queue's entries
  int           heads_out = 0;
  int           resends_out = 0;
  int           beats_out = 0;
  int           heads_in = 0;
  longint       last_activity = 0;
  longint       first_out_cycle = -1;
  longint       out_log_cycle[$];
  int           out_log_heads[$];
  int           out_log_new[$];
  int           out_log_resends[$];

  // EVENT STATE
  link_event    epoch_events[$];
  longint       epoch_event_cycles[$];
  int           events_retired_known = 0;
  planned_event event_plan[$];
  link_event    last_event;

  // CROSSBAR STATE
  int           out_ready_pct = 100;
  int           nak_pct = 0;
  int           nak_delay_max = 30;
  bit           late_naks_allowed = 0;
  planned_nak   nak_plan[$];
  planned_nak   nak_current;
  logic [127:0] held_heads[$];
  longint       held_heads_left[$];
  bit           held_valid = 0;
  logic [511:0] held_data;

  // LINK STATE
  logic [511:0] link_plan[$];
  int           link_idle_pct = 0;
  bit           link_hold = 0;
  longint       link_accepts = 0;
  int           link_last_ready_gap = 0;
  beat_group    front_due[$];      // taken at the last link edge, written into the FIFO at this one
  bit           keep_busy = 0;
  bit           burst_feed = 0;
  bit           flow_feed = 0;       // beats at full link rate with flow_feed_flow[k] to flow_feed_dest[k] in slot k
  bit           flow_feed_paused = 0;
  int           flow_feed_slots = 1;
  int           flow_feed_every = 1;   // slot 1 holds a head in every this many beats
  int           flow_feed_flow[2];
  int           flow_feed_dest[2];
  int           burst_slots = 4;

  // RING STATE
  frame_t       ring_plan[$];
  ring_request  ring_plan_request[$];
  ring_request  ring_driven;
  ring_request  ring_open[$];
  bit           previous_in_valid = 0;
  frame_t       previous_in;
  ring_request  previous_request;
  longint       last_ring_sent = 0;
  longint       last_ring_answer = 0;
  logic [15:0]  holding[8];
  logic [15:0]  route_dest_image = 0;
  bit           ring_check_pass = 1;

  // TEST MODE STATE
  bit           test_phase = 0;      // port checks and drivers of the functional runs stand aside
  bit           scan_hold = 0;       // scan_clk stays low
  longint       out_stall_from = 0;
  longint       out_stall_until = 0;
  int           stall_tag = -1;      // tag whose resend starts a crossbar stall when it leaves
  int           stall_cycles = 0;
  int           route_burst_stall = 0;

  // ROUTES IN USE

  // DRAIN ORDER STATE
  int           nak_next_flows[$];   // NAK the next new head of each flow that leaves, in the cycle after it
  int           armed_tags[$];
  drain_watch   drain_watches[$];

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("MISMATCH at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note_check(string what);
    foreach (checked[i])
      if (checked[i] == what) return;
    checked.push_back(what);
  endfunction

  task automatic finish_run();
    $display("RUN %s seed %0d, LANES %0d, %0d core cycles", test_name, seed, lanes, cycle);
    $display("checked: heads in %0d, new heads out %0d, resends out %0d, beats out %0d, NAKs %0d",
             heads_in, heads_out, resends_out, beats_out, naks_accepted);
    if (lanes == 3)
      $display("checked: stream at three lanes, %0d output beats with heads of two input beats, slot 0 in lanes 0, 1, 2: %0d, %0d, %0d beats",
               stream_joins, stream_offsets_seen[0], stream_offsets_seen[1], stream_offsets_seen[2]);
    foreach (checked[i])
      $display("checked: %s", checked[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // STIMULUS
  class stimulus;
    rng  dice;
    int  next_tag = 1;
    int  dest_pool[$];
    int  spare_dests[$];

    function new(rng source);
      dice = source;
    endfunction
    function logic [63:0] make_stack(int hops);
      logic [63:0] stack;
      stack = dice.next64();
      for (int i = 0; i < 8; i++)
        if (i < 3) stack[6*i +: 6] = 6'(dice.range(1, 4));
        else if (i < hops) stack[6*i +: 6] = 6'(dice.range(1, 12));
      stack[HOPS_LSB +: 4] = 4'(hops);
      return stack;
    endfunction

    function logic [63:0] stack_with(int hops, int hop0, int hop1);
      logic [63:0] stack;
      stack = make_stack(hops);
      stack[5:0] = 6'(hop0);
      stack[11:6] = 6'(hop1);
      return stack;
    endfunction

    function int pick_dest(int spare_pct);
      if (spare_pct > 0 && spare_dests.size() > 0 && dice.chance(spare_pct))
        return spare_dests[dice.range(0, spare_dests.size() - 1)];
      return dest_pool[dice.range(0, dest_pool.size() - 1)];
    endfunction

    function logic [127:0] make_head(int dest, int flow);
      logic [127:0] head;
      head = {dice.next64(), dice.next64()};
      head[127] = 1'b1;
      head[115:84] = 32'(next_tag);
      next_tag++;
      head[FLOW_LSB +: 8] = 8'(flow);
      head[DEST_LSB +: 10] = 10'(dest);
      return head;
    endfunction

    function logic [127:0] make_empty();
      logic [127:0] slot;
      slot = dice.chance(50) ? {dice.next64(), dice.next64()} : '0;
      slot[127] = 1'b0;
      return slot;
    endfunction

    // Beat with a head in every slot of mask
    function logic [511:0] make_beat(int mask, int spare_pct, int flow_low, int flow_high);
      logic [511:0] beat;
      for (int k = 0; k < 4; k++)
        if (mask[k]) beat[128*k +: 128] = make_head(pick_dest(spare_pct), dice.range(flow_low, flow_high));
        else beat[128*k +: 128] = make_empty();
      return beat;
    endfunction

    function logic [511:0] beat_to(int mask, int dest, int flow);
      logic [511:0] beat;
      for (int k = 0; k < 4; k++)
        if (mask[k]) beat[128*k +: 128] = make_head(dest, flow);
        else beat[128*k +: 128] = make_empty();
      return beat;
    endfunction

    function int random_mask(int head_pct);
      int mask = 0;
      for (int k = 0; k < 4; k++)
        if (dice.chance(head_pct)) mask |= 1 << k;
      return mask;
    endfunction



    function void choose_dests(int count);
      int pick;
      dest_pool.delete();
      spare_dests.delete();
      for (int i = 0; i < count / 4; i++) dest_pool.push_back(16 * dice.range(0, 63) + dice.range(0, 15) * 0 + i);
      while (dest_pool.size() < count) begin
        bit fresh = 1;
        pick = dice.range(0, DESTS - 1);
        foreach (dest_pool[i])
          if (dest_pool[i] == pick) fresh = 0;
        if (fresh) dest_pool.push_back(pick);
      end
      while (spare_dests.size() < 8) begin
        bit fresh = 1;
        pick = dice.range(0, DESTS - 1);
        foreach (dest_pool[i])
          if (dest_pool[i] == pick) fresh = 0;
        if (fresh) spare_dests.push_back(pick);
      end
    endfunction

    function logic [47:0] random_prefix();
      logic [47:0] prefix = dice.next64();
      for (int i = 0; i < 3; i++) prefix[6*i +: 6] = 6'(dice.range(1, 4));
      return prefix;
    endfunction
  endclass

  stimulus stim;


  function automatic void queue_random_beats(int count, int head_pct, int spare_pct, int flow_low, int flow_high);
    repeat (count) link_plan.push_back(stim.make_beat(stim.random_mask(head_pct), spare_pct, flow_low, flow_high));
  endfunction

  // TIMING WINDOWS
  // Dispatch cycle of a head that left in out_cycle, as late as it can be
  function automatic longint dispatch_last(longint out_cycle);
    return out_cycle - 7 - BACK_CYCLES + MARGIN;
  endfunction

  function automatic bit allowed_route(logic [127:0] slot, int dest, int min_rank, longint first, longint last,
                                       output string detail);
    lookup_option options[$];
    bit drop_allowed;
    model.lookup(dest, min_rank, first, last, options, drop_allowed);
    detail = $sformatf("dest %0d from rank %0d, dispatch %0d..%0d, allowed:", dest, min_rank, first, last);
    foreach (options[i]) begin
      detail = {detail, $sformatf(" rank %0d route %h", options[i].rank, options[i].route)};
      if (head_rank(slot) == options[i].rank && slot[63:0] == options[i].route) return 1;
    end
    if (drop_allowed) detail = {detail, " drop"};
    return 0;
  endfunction

  function automatic bit drop_allowed_for(int dest, int min_rank, longint first, longint last);
    lookup_option options[$];
    bit drop_allowed;
    if (min_rank >= RANKS) return 1;
    model.lookup(dest, min_rank, first, last, options, drop_allowed);
    return drop_allowed;
  endfunction

  // SCOREBOARD: HEADS FROM THE LINK
  // At three lanes the whole beat is one group, and its lanes follow from the stream.
  function automatic void take_beat(logic [511:0] beat);
    int mark = LOSS_NONE;
    int parts = lanes == 3 ? 1 : 2;
    bit earlier_heads = 0;
    if (!rst_link_n || !rst_core_n) mark = loss_marks;
    if (mark == LOSS_NONE && stream_fresh_due) begin
      stream_fresh_serial = stream_serial;
      stream_fresh_due = 0;
    end
    for (int part = 0; part < parts; part++) begin
      beat_group group = new();
      group.loss_mark = mark;
      group.in_cycle = cycle;
      group.after_heads = earlier_heads;
      group.front = core_edge_now() ? -1 : -2;
      group.serial = stream_serial;
      group.fresh_serial = stream_fresh_serial;
      for (int k = 0; k < 4; k++) begin
        logic [127:0] slot = beat_slot(beat, k);
        if ((lanes != 3 && k / lanes != part) || !slot[HEAD_BIT]) continue;
        begin
          sent_head head = new();
          head.data = slot;
          head.tag = int'(slot[115:84]);
          head.slot = k;
          head.lane = lanes == 3 ? -1 : k % lanes;
          head.in_cycle = cycle;
          head.in_nak_cycles = nak_cycles;
          head.epoch = epoch;
          head.state = HEAD_WAITING;
          head.group = group;
          head.pending = null;
          group.heads.push_back(head);
          by_tag[head.tag] = head;
          heads_in++;
        end
      end
      if (group.heads.size() > 0) begin
        waiting_groups.push_back(group);
        front_due.push_back(group);
        earlier_heads = 1;
      end
    end
    stream_serial++;
    last_activity = cycle;
  endfunction

  // A head that did not come out was dropped, or lost to a flush
  function automatic void resolve_missing_head(sent_head head, longint now, bit lossy, ref bit lost);
    bit droppable;
    droppable = drop_allowed_for(head_dest(head.data), 0, head.in_cycle + FRONT_CYCLES - MARGIN, dispatch_last(now));
    if (head.epoch != epoch) begin
      head.state = HEAD_LOST;
      return;
    end
    if (droppable && !lossy) begin
      head.state = HEAD_DROPPED;
      drop_new_min++;
      drop_new_max++;
    end else if (lossy) begin
      head.state = droppable ? HEAD_DROPPED : HEAD_LOST;
      if (droppable) drop_new_max++;
      else lost = 1;
    end else begin
      fail($sformatf("head tag %0d (dest %0d, flow %0d, slot %0d) did not come out, and a later head did; it had a usable stack",
                     head.tag, head_dest(head.data), head_flow(head.data), head.slot));
      head.state = HEAD_LOST;
    end
  endfunction

  function automatic void resolve_missing_group(beat_group group, longint now);
    bit lost = 0;
    foreach (group.heads[i])
      if (group.heads[i].state == HEAD_WAITING)
        resolve_missing_head(group.heads[i], now, group.loss_mark != LOSS_NONE, lost);
    if (lost) lost_mark[group.loss_mark] = 1;
  endfunction

  function automatic void resolve_missing_resend(resend_entry entry, longint now);
    int min_rank = head_rank(entry.data) + 1;
    entry.origin.pending = null;
    naks_resolved++;
    if (replay_bound > 0) replay_bound--;
    if (entry.epoch != epoch || entry.loss_mark != LOSS_NONE) begin
      entry.state = HEAD_LOST;
      return;
    end
    if (drop_allowed_for(head_dest(entry.data), min_rank, entry.accepted + 1 - MARGIN, dispatch_last(now))) begin
      entry.state = HEAD_DROPPED;
      drop_resend_min++;
      drop_resend_max++;
    end else begin
      fail($sformatf("resend of tag %0d (dest %0d, sent on rank %0d) did not come out, and a later one did",
                     entry.origin.tag, head_dest(entry.data), head_rank(entry.data)));
      entry.state = HEAD_LOST;
    end
  endfunction

  // Per-flow rule: a head that reached dispatch behind a NAK of its flow waits for the resend
  // and NAK_HOLD cycles with nak_ready high after it left.
  function automatic void check_flow_order(sent_head head);
    int flow = head_flow(head.data);
    longint bound = head.in_nak_cycles;
    foreach (flow_naks[flow][i]) begin
      resend_entry entry = flow_naks[flow][i];
      if (entry.epoch != epoch || entry.loss_mark != LOSS_NONE) continue;
      if (entry.accepted_nak_cycles + 4 > bound) break;
      if (entry.state == HEAD_WAITING) begin
        if (!drop_allowed_for(head_dest(entry.data), head_rank(entry.data) + 1, entry.accepted + 1 - MARGIN,
                              dispatch_last(cycle)))
          fail($sformatf("new head tag %0d of flow %0d overtook the resend of tag %0d (NAK accepted at %0d, head taken at %0d)",
                         head.tag, flow, entry.origin.tag, entry.accepted, head.in_cycle));
      end else if (entry.state == HEAD_LEFT) begin
        if (nak_cycles < entry.left_nak_cycles + NAK_HOLD)
          fail($sformatf("new head tag %0d of flow %0d left %0d nak_ready cycles after the resend of tag %0d, within NAK_HOLD",
                         head.tag, flow, nak_cycles - entry.left_nak_cycles, entry.origin.tag));
        if (entry.left_nak_cycles + NAK_HOLD > bound) bound = entry.left_nak_cycles + NAK_HOLD;
      end
    end
    note_check("per-flow order behind resends and NAK_HOLD");
  endfunction

  function automatic void check_fields(logic [127:0] slot, logic [127:0] sent, string what);
    if (slot[127:84] !== sent[127:84] || slot[81:64] !== sent[81:64])
      fail($sformatf("%s: unstamped fields changed, sent %h, got %h", what, sent, slot));
  endfunction

  // SCOREBOARD: THE STREAM AT THREE LANES
  // Slot 0 of a beat continues the stream of the beat before, or stands at position 0 where
  // the FIFO ran empty. The bench cannot see the FIFO, so it allows both, except for the
  // first beat after a reset.
  function automatic bit [2:0] stream_offsets(beat_group group);
    bit [2:0] reach;
    int from;
    if (stream_known != null && stream_known.serial >= group.fresh_serial && stream_known.serial < group.serial) begin
      reach = 3'b001 << stream_known.offset;
      from = stream_known.serial;
    end else if (group.serial >= group.fresh_serial) begin
      reach = 3'b001;
      from = group.fresh_serial;
    end else
      return 3'b111;
    for (int n = from; n < group.serial; n++) reach = {reach[1:0], reach[2]} | 3'b001;
    return reach;
  endfunction

  // A cycle already issued with the last slots of the beat before may have held the first
  // slots of this one, if this one continues the stream.
  function automatic void set_stream_offset(beat_group group, int offset);
    group.offset = offset;
    stream_offsets_seen[offset]++;
    if (stream_known != null && stream_known.serial == group.serial - 1 &&
        offset == (stream_known.offset + 1) % 3 && stream_known.closed > stream_known.offset + 3)
      group.closed = stream_known.closed - stream_known.offset - 4 + offset;
    stream_known = group;
  endfunction

  function automatic bit listed(sent_head head, sent_head list[$]);
    foreach (list[i])
      if (list[i] == head) return 1;
    return 0;
  endfunction

  // Heads of the issued cycles that did not come out were dropped, or lost to a flush
  function automatic void close_stream(beat_group group, int last, sent_head news[$]);
    foreach (group.heads[j])
      if (group.heads[j].state == HEAD_WAITING && group.offset + group.heads[j].slot <= last &&
          !listed(group.heads[j], news)) begin
        bit lost = 0;
        resolve_missing_head(group.heads[j], cycle, group.loss_mark != LOSS_NONE, lost);
        if (lost) lost_mark[group.loss_mark] = 1;
      end
    if (last > group.closed) group.closed = last;
  endfunction

  // The oldest new head fixes the cycle of three stream positions, and every other new
  // head must stand in that cycle, in the lane of its position.
  function automatic void place_stream_heads(sent_head news[$], int new_slots[$], output bit [3:0] busy);
    sent_head  first = news[0];
    beat_group group = first.group;
    beat_group next = null;
    int        index = -1;
    int        offset;
    int        start;
    busy = '0;

    // Arrival order
    for (int i = 1; i < news.size(); i++)
      if (news[i].group.serial < news[i - 1].group.serial ||
          (news[i].group == news[i - 1].group && news[i].slot < news[i - 1].slot))
        fail($sformatf("head tag %0d in output slot %0d arrived before head tag %0d in output slot %0d",
                       news[i].tag, new_slots[i], news[i - 1].tag, new_slots[i - 1]));
    foreach (waiting_groups[i])
      if (waiting_groups[i] == group) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("head tag %0d is out of order", first.tag));
      foreach (news[i]) news[i].lane = new_slots[i];
      return;
    end
    for (int i = 0; i < index; i++) resolve_missing_group(waiting_groups[i], cycle);
    if (group.loss_mark != LOSS_NONE && lost_mark.exists(group.loss_mark))
      fail($sformatf("beat with head tag %0d came out after an older beat was lost to a flush", first.tag));
    for (int i = 0; i < index; i++) void'(waiting_groups.pop_front());

    // Position of the oldest head
    offset = ((new_slots[0] - first.slot) % 3 + 3) % 3;
    if (group.offset < 0) begin
      bit [2:0] allowed = stream_offsets(group);
      if (!allowed[offset])
        fail($sformatf("head tag %0d from input slot %0d left in slot %0d, so slot 0 of its beat took lane %0d, of lanes %s",
                       first.tag, first.slot, new_slots[0], offset,
                       allowed == 3'b001 ? "0" : allowed == 3'b011 ? "0, 1" : allowed == 3'b101 ? "0, 2" : "0 to 2"));
      set_stream_offset(group, offset);
    end
    if (group.offset + first.slot <= group.closed)
      fail($sformatf("head tag %0d from input slot %0d left after the cycle that issued its stream position",
                     first.tag, first.slot));
    start = (group.offset + first.slot) / 3 * 3;

    // Every head in the cycle of the oldest, which reaches into the next beat only if that continues the stream
    foreach (news[i]) begin
      sent_head head = news[i];
      int position = -1;
      if (head.group == group) position = group.offset + head.slot;
      else if (head.group.serial == group.serial + 1) begin
        if (next == null) begin
          next = head.group;
          stream_joins++;
          if (next.loss_mark != LOSS_NONE && lost_mark.exists(next.loss_mark))
            fail($sformatf("beat with head tag %0d came out after an older beat was lost to a flush", head.tag));
          if (next.serial == next.fresh_serial)
            fail($sformatf("head tag %0d of the first beat after a reset shares a cycle with the beat before", head.tag));
          if (next.offset < 0) set_stream_offset(next, (group.offset + 1) % 3);
          else if (next.offset != (group.offset + 1) % 3)
            fail($sformatf("head tag %0d joins the cycle of the beat before after its beat started the stream again",
                           head.tag));
        end
        position = group.offset + 4 + head.slot;
      end
      if (position < start || position > start + 2) begin
        fail($sformatf("head tag %0d from input slot %0d left with head tag %0d, which the stream issues in another cycle",
                       head.tag, head.slot, first.tag));
        head.lane = new_slots[i];
      end else begin
        head.lane = position % 3;
        head.carried = head.group.offset + head.slot >= 3;
      end
    end

    // Lanes of the cycle's heads, dropped ones included
    foreach (group.heads[j])
      if (group.offset + group.heads[j].slot >= start && group.offset + group.heads[j].slot <= start + 2)
        busy[(group.offset + group.heads[j].slot) % 3] = 1'b1;
    if (next != null)
      foreach (next.heads[j])
        if (group.offset + 4 + next.heads[j].slot <= start + 2) busy[(group.offset + 4 + next.heads[j].slot) % 3] = 1'b1;

    close_stream(group, start + 2, news);
    if (next != null) close_stream(next, start + 2 - group.offset - 4 + next.offset, news);
  endfunction

  // Beats leave the queue once every head has come out or been resolved
  function automatic void retire_stream_groups();
    while (waiting_groups.size() > 0) begin
      beat_group oldest = waiting_groups[0];
      foreach (oldest.heads[j])
        if (oldest.heads[j].state == HEAD_WAITING) return;
      void'(waiting_groups.pop_front());
    end
  endfunction

  // SCOREBOARD: BEATS TO THE CROSSBAR
  function automatic void take_output(logic [511:0] beat);
    sent_head    news[$];
    int          new_slots[$];
    resend_entry resends[$];
    int          resend_slots[$];
    beat_group   group;
    int          group_index;
    int          head_count = 0;
    bit [3:0]    busy = '0;
    group = null;
    group_index = -1;
    beats_out++;
    last_activity = cycle;
    if (first_out_cycle < 0) first_out_cycle = cycle;

    // Classify the slots
    for (int i = 0; i < 4; i++) begin
      logic [127:0] slot = beat_slot(beat, i);
      int tag;
      if (slot === '0) continue;
      if (slot[HEAD_BIT] !== 1'b1) begin
        fail($sformatf("output slot %0d is neither zero nor a head: %h", i, slot));
        continue;
      end
      head_count++;
      if (i >= lanes) fail($sformatf("output slot %0d used at %0d lanes", i, lanes));
      tag = int'(slot[115:84]);
      if (!by_tag.exists(tag)) begin
        fail($sformatf("output slot %0d holds a head that was never sent: %h", i, slot));
        continue;
      end
      if (by_tag[tag].state == HEAD_WAITING) begin
        news.push_back(by_tag[tag]);
        new_slots.push_back(i);
      end else if (by_tag[tag].pending != null) begin
        resends.push_back(by_tag[tag].pending);
        resend_slots.push_back(i);
      end else
        fail($sformatf("output slot %0d repeats head tag %0d without a NAK", i, tag));
    end
    if (head_count == 0) fail("output beat without a head was sent");
    out_log_cycle.push_back(cycle);
    out_log_heads.push_back(head_count);
    out_log_new.push_back(news.size());
    out_log_resends.push_back(resends.size());

    // New heads: one beat part, or at three lanes one cycle of the stream, in arrival order
    if (news.size() > 0) begin
      if (lanes == 3) place_stream_heads(news, new_slots, busy);
      else begin
        group = news[0].group;
        foreach (news[i])
          if (news[i].group != group)
            fail($sformatf("heads of two input beats (tags %0d, %0d) share one output beat", news[0].tag, news[i].tag));
        foreach (waiting_groups[i])
          if (waiting_groups[i] == group) begin
            group_index = i;
            break;
          end
        if (group_index < 0) fail($sformatf("head tag %0d is out of order", news[0].tag));
        else begin
          for (int i = 0; i < group_index; i++) resolve_missing_group(waiting_groups[i], cycle);
          if (group.loss_mark != LOSS_NONE && lost_mark.exists(group.loss_mark))
            fail($sformatf("beat with head tag %0d came out after an older beat was lost to a flush", news[0].tag));
          for (int i = 0; i <= group_index; i++) void'(waiting_groups.pop_front());
        end
        foreach (group.heads[j]) busy[group.heads[j].lane] = 1'b1;
      end
      foreach (news[i]) begin
        sent_head head = news[i];
        logic [127:0] slot = beat_slot(beat, new_slots[i]);
        string detail;
        head.state = HEAD_LEFT;
        head.out_cycle = cycle;
        heads_out++;
        if (new_slots[i] != head.lane)
          fail($sformatf("head tag %0d from input slot %0d left in slot %0d, lane %0d expected",
                         head.tag, head.slot, new_slots[i], head.lane));
        check_fields(slot, head.data, $sformatf("head tag %0d", head.tag));
        if (head.epoch == epoch && head.group.loss_mark == LOSS_NONE) begin
          if (!allowed_route(slot, head_dest(head.data), 0, head.in_cycle + FRONT_CYCLES - MARGIN,
                             dispatch_last(cycle), detail))
            fail($sformatf("head tag %0d stamped rank %0d route %h; %s", head.tag, head_rank(slot), slot[63:0], detail));
          check_flow_order(head);
        end
        foreach (drain_watches[w])
          if (drain_watches[w].first == null && drain_watches[w].flow == head_flow(head.data) &&
              drain_watches[w].entry.state == HEAD_LEFT && cycle > drain_watches[w].entry.left_cycle) begin
            drain_watches[w].first = head;
            drain_watches[w].first_out = cycle;
          end
      end

      // Armed NAKs go to the first output beat with a new head of every armed flow
      if (nak_next_flows.size() > 0) begin
        int picks[$];
        foreach (nak_next_flows[f]) begin
          int pick = -1;
          foreach (news[i])
            if (pick < 0 && head_flow(news[i].data) == nak_next_flows[f]) pick = i;
          if (pick >= 0) picks.push_back(pick);
        end
        if (picks.size() == nak_next_flows.size()) begin
          foreach (picks[j]) begin
            schedule_nak(beat_slot(beat, new_slots[picks[j]]), 0);
            armed_tags.push_back(news[picks[j]].tag);
          end
          nak_next_flows.delete();
        end
      end
      if (group != null)
        foreach (group.heads[i])
          if (group.heads[i].state == HEAD_WAITING) begin
            bit lost = 0;
            resolve_missing_head(group.heads[i], cycle, group.loss_mark != LOSS_NONE, lost);
            if (lost) lost_mark[group.loss_mark] = 1;
          end
      if (lanes == 3) begin
        retire_stream_groups();
        note_check("new heads in arrival order, in the lane of their stream position, three a cycle, unstamped fields unchanged");
      end else
        note_check("new heads in arrival order, in lane slot k mod LANES, unstamped fields unchanged");
      note_check("rank and route of every new head from the lowest usable stack");
    end

    // Resends: NAK order, in lanes the beat left idle
    if (resends.size() > 0) begin
      int last_index = -1;
      foreach (resends[i]) begin
        int index = -1;
        foreach (waiting_resends[j])
          if (waiting_resends[j] == resends[i]) begin
            index = j;
            break;
          end
        if (index < 0) fail("resend bookkeeping lost an entry");
        if (index > last_index) last_index = index;
      end
      for (int j = 0; j <= last_index; j++) begin
        resend_entry entry = waiting_resends[0];
        bit present = 0;
        foreach (resends[i])
          if (resends[i] == entry) present = 1;
        if (!present) resolve_missing_resend(entry, cycle);
        void'(waiting_resends.pop_front());
      end
      foreach (resends[i]) begin
        resend_entry entry = resends[i];
        logic [127:0] slot = beat_slot(beat, resend_slots[i]);
        string detail;
        entry.state = HEAD_LEFT;
        entry.left_cycle = cycle;
        entry.left_nak_cycles = nak_cycles;
        entry.origin.pending = null;
        naks_resolved++;
        if (replay_bound > 0) replay_bound--;
        resends_out++;
        if (entry.origin.tag == stall_tag) begin
          out_stall_until = cycle + stall_cycles;
          stall_tag = -1;
        end
        check_fields(slot, entry.data, $sformatf("resend of tag %0d", entry.origin.tag));
        if (busy[resend_slots[i]])
          fail($sformatf("resend of tag %0d took lane %0d, which its beat uses", entry.origin.tag, resend_slots[i]));
        if (entry.epoch == epoch && entry.loss_mark == LOSS_NONE) begin
          if (head_rank(entry.data) >= RANKS - 1)
            fail($sformatf("resend of tag %0d left although it was sent on rank 3", entry.origin.tag));
          else if (!allowed_route(slot, head_dest(entry.data), head_rank(entry.data) + 1, entry.accepted + 1 - MARGIN,
                                  dispatch_last(cycle), detail))
            fail($sformatf("resend of tag %0d stamped rank %0d route %h; %s", entry.origin.tag, head_rank(slot),
                           slot[63:0], detail));
        end
      end
      note_check("resends in NAK order on the lowest usable rank above the sent rank");
    end

    // The crossbar now holds these heads
    for (int i = 0; i < 4; i++) begin
      logic [127:0] slot = beat_slot(beat, i);
      if (slot[HEAD_BIT] === 1'b1) begin
        held_heads.push_back(slot);
        held_heads_left.push_back(nak_cycles);
        if (held_heads.size() > 512) begin
          void'(held_heads.pop_front());
          void'(held_heads_left.pop_front());
        end
        if (nak_pct > 0 && nak_plan.size() < 12 && dice.chance(nak_pct)) schedule_nak(slot, dice.range(0, nak_delay_max));
      end
    end
  endfunction

  // SCOREBOARD: NAKS AND EVENTS
  function automatic void schedule_nak(logic [127:0] slot, int delay);
    planned_nak item;
    int tag = int'(slot[115:84]);

    // One NAK per transfer. A copy already offered or accepted is left alone, and a copy
    // already planned keeps one NAK at the earlier due cycle.
    if (nak_current != null && nak_current.data === slot) return;
    if (by_tag.exists(tag) && by_tag[tag].pending != null && by_tag[tag].pending.data === slot) return;
    foreach (nak_plan[i])
      if (nak_plan[i].data === slot) begin
        if (nak_cycles + delay < nak_plan[i].due) nak_plan[i].due = nak_cycles + delay;
        return;
      end

    item = new();
    item.data = slot;
    item.due = nak_cycles + delay;
    item.head_left = nak_cycles;
    nak_plan.push_back(item);
  endfunction

  function automatic void take_nak(logic [127:0] data);
    resend_entry entry = new();
    int tag = int'(data[115:84]);
    if (!by_tag.exists(tag)) begin
      fail("bench returned a NAK for an unknown head");
      return;
    end
    entry.origin = by_tag[tag];
    entry.data = data;
    entry.accepted = cycle;
    entry.accepted_nak_cycles = nak_cycles;
    entry.state = HEAD_WAITING;
    entry.loss_mark = rst_core_n ? LOSS_NONE : loss_marks;
    entry.epoch = epoch;
    if (entry.origin.pending != null) fail("bench NAKed a head twice");
    entry.origin.pending = entry;
    waiting_resends.push_back(entry);
    replay_bound++;
    flow_naks[head_flow(data)].push_back(entry);
    if (flow_naks[head_flow(data)].size() > 64) void'(flow_naks[head_flow(data)].pop_front());
    if (entry.loss_mark == LOSS_NONE) naks_accepted++;
    if (debug) $display("debug %0d: NAK of tag %0d rank %0d dest %0d accepted, mark %0d", cycle, tag, head_rank(data),
                        head_dest(data), entry.loss_mark);
    last_activity = cycle;
  endfunction

  function automatic void take_event(logic [47:0] prefix, int len);
    if (!rst_core_n) return;
    last_event = model.accept_event(prefix, len, cycle);
    if (debug) $display("debug %0d: event %h len %0d accepted", cycle, prefix, len);
    epoch_events.push_back(last_event);
    epoch_event_cycles.push_back(cycle);
    last_activity = cycle;
  endfunction

  function automatic int events_possibly_retired();
    int count = 0;
    foreach (epoch_event_cycles[i])
      if (epoch_event_cycles[i] + MIN_PASS <= cycle) count++;
    return count;
  endfunction

  function automatic void learn_retired(int count);
    if (count <= events_retired_known) return;
    if (count > epoch_events.size()) begin
      fail($sformatf("%0d events retired, only %0d accepted", count, epoch_events.size()));
      count = epoch_events.size();
    end
    for (int i = events_retired_known; i < count; i++) model.event_retired(epoch_events[i], cycle);
    if (count > events_retired_known) events_retired_known = count;
  endfunction

  // CLOCKS
  initial begin
    real phase;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    phase = 0.05 + 0.013 * (seed % 37);
    fork
      begin
        #(phase);
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(phase * 1.7 + 0.11);
        forever #(link_period / 2.0) clk_link = ~clk_link;
      end
      begin
        #(phase * 2.3 + 0.37);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(1.3);
        forever begin
          #(scan_period / 2.0);
          if (scan_clk || !scan_hold) scan_clk = ~scan_clk;
        end
      end
    join_none
  end

  // CORE SIDE: CROSSBAR, NAK RETURN, EVENTS
  always @(posedge clk_core) begin
    bit core_quiet;
    bit ready_draw;
    cycle++;
    core_edge_time = $realtime;
    if (nak_ready === 1'b1) begin
      nak_cycles++;
      nak_cycle_of[nak_cycles % 4096] = cycle;
    end
    if (!rst_core_n) core_low_cycles++;
    else core_low_cycles = 0;
    core_quiet = !rst_core_n && core_low_cycles > RESET_GRACE;

    // The test mode sequence drives the core-side pins itself
    if (!test_phase) begin
      if (bench_started && rst_core_n && cycle > core_release_cycle + 2) begin
        if ($isunknown(out_valid) || $isunknown(nak_ready) || $isunknown(evt_ready))
          fail("core-side control output unknown after reset");
      end

      // Output link
      if (core_quiet) begin
        if (out_valid !== 1'b0) fail("out_valid high during a core reset");
        if (evt_ready !== 1'b0) fail("evt_ready high during a core reset");
        if (nak_ready !== 1'b0) fail("nak_ready high during a core reset");
        held_valid = 0;
        note_check("out_valid, evt_ready and nak_ready low during a core reset");
      end else if (bench_started) begin
        if (held_valid && rst_core_n && core_low_cycles == 0) begin
          if (out_valid !== 1'b1) fail("out_valid fell before out_ready took the beat");
          else if (out_data !== held_data) fail("out_data changed while out_valid was high and out_ready low");
          note_check("out_data held while out_ready is low");
        end
        if (out_valid === 1'b1) begin
          if (out_data === '0) fail("out_valid high with no head in the beat");
          if (out_ready) take_output(out_data);
        end
        held_valid = out_valid === 1'b1 && !out_ready;
        held_data = out_data;
      end

      // Ready rules for events and NAKs
      if (bench_started && rst_core_n && cycle > core_release_cycle + 100) begin
        int claimed_max;
        int claimed_min;
        claimed_max = epoch_events.size() - events_retired_known;
        claimed_min = epoch_events.size() - events_possibly_retired();
        if (claimed_min >= EVENT_ENTRIES && evt_ready === 1'b1) fail("evt_ready high with four events claimed");
        if (claimed_max < EVENT_ENTRIES && evt_ready !== 1'b1)
          fail($sformatf("evt_ready low with at most %0d events claimed", claimed_max));
        if (naks_accepted - naks_resolved < REPLAY_ENTRIES && nak_ready !== 1'b1 && !core_reset_seen_recent())
          fail($sformatf("nak_ready low with at most %0d replay entries claimed", naks_accepted - naks_resolved));
        note_check("evt_ready exact against claimed event entries");
      end

      // NAK return
      if (nak_valid && nak_ready === 1'b1) begin
        take_nak(nak_data);
        nak_current = null;
      end
      if (nak_current == null) begin
        int best;
        best = -1;
        foreach (nak_plan[i])
          if (nak_plan[i].due <= nak_cycles) begin
            if (best < 0) best = i;
            else if (nak_plan[i].due < nak_plan[best].due) best = i;
          end
        if (best >= 0) begin
          nak_current = nak_plan[best];
          nak_plan.delete(best);
          if (!late_naks_allowed && nak_cycles - nak_current.head_left > NAK_HOLD)
            fail("bench presented a NAK later than NAK_HOLD after its head");
        end
      end
      nak_valid <= nak_current != null;
      if (nak_current != null) nak_data <= nak_current.data;
      replay.fill_bound(cycle, replay_bound);

      // Link-down events
      if (evt_valid && evt_ready === 1'b1) begin
        take_event(evt_prefix, int'(evt_len));
        void'(event_plan.pop_front());
      end
      evt_valid <= 1'b0;
      if (event_plan.size() > 0) begin
        if (event_plan[0].not_before <= cycle) begin
          evt_valid <= 1'b1;
          evt_prefix <= event_plan[0].prefix;
          evt_len <= 4'(event_plan[0].len);
        end
      end

      // Crossbar readiness never looks at nak_ready
      ready_draw = dice.chance(out_ready_pct);
      out_ready <= ready_draw && (cycle < out_stall_from || cycle >= out_stall_until);
    end
  end

  function automatic bit core_reset_seen_recent();
    return cycle < core_release_cycle + 100;
  endfunction

  // A rising edge of clk_core in this time step, whether or not its process has run yet
  function automatic bit core_edge_now();
    return core_edge_time == $realtime || (clk_core === 1'b1 && $realtime - core_edge_time > core_period / 2.0);
  endfunction

  // LINK SIDE
  always @(posedge clk_link) begin
    bit taken;
    link_cycle++;
    if (!rst_link_n) link_low_cycles++;
    else link_low_cycles = 0;
    if (!rst_core_n) core_link_low_cycles++;
    else core_link_low_cycles = 0;

    // A beat taken at the last edge is written into the FIFO at this one and stands in L0
    // four core edges after the next, so the core edges since its transfer give its 5 or 6
    // cycles to L0. Where edges of both clocks meet, the count is left open.
    foreach (front_due[i])
      if (front_due[i].front == -2) front_due[i].front = core_edge_now() ? -1 : 4 + int'(cycle - front_due[i].in_cycle);
    front_due.delete();

    if (!test_phase) begin
      if (bench_started && rst_link_n && rst_core_n && $isunknown(in_ready)) fail("in_ready unknown");
      if ((link_low_cycles > RESET_GRACE || core_link_low_cycles > 2 * RESET_GRACE + 3) && in_ready !== 1'b0) begin
        fail("in_ready high during a reset");
      end
      if (link_low_cycles > RESET_GRACE || core_link_low_cycles > 2 * RESET_GRACE + 3)
        note_check("in_ready low during link and core resets");
    end

    taken = in_valid && in_ready === 1'b1;
    if (taken) begin
      take_beat(in_data);
      link_accepts++;
      void'(link_plan.pop_front());
    end
    if (in_valid && !taken && in_ready === 1'b1) fail("bench dropped in_valid");
    if ((taken || !in_valid) && (link_hold || link_plan.size() == 0 || dice.chance(link_idle_pct)))
      in_valid <= 1'b0;
    else if (link_plan.size() > 0) begin
      in_valid <= 1'b1;
      in_data <= link_plan[0];
    end
  end

  // REGISTER RING
  function automatic frame_t forward(frame_t frame);
    frame_t result = frame;
    if (!frame.response) result.hop = frame.hop - 1;
    return result;
  endfunction

  always @(posedge clk_ring) begin
    frame_t incoming;
    frame_t outgoing;
    ring_cycle++;
    if (!rst_ring_n) ring_low_cycles++;
    else ring_low_cycles = 0;
    incoming = ring_in_data;
    outgoing = ring_out_data;

    // The test mode sequence drives ring_in itself and checks ring_out on its own
    if (!test_phase) begin
      if (bench_started && rst_ring_n && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (bench_started && ring_low_cycles > RESET_GRACE && ring_out_valid === 1'b1 && outgoing.response)
        fail("response frame during a ring reset");

      // Frame the node registered one ring cycle ago
      if (bench_started && rst_ring_n && ring_check_pass) begin
        if (previous_in_valid && (previous_in.response || previous_in.hop != 0)) begin
          if (ring_out_valid !== 1'b1 || outgoing !== forward(previous_in))
            fail($sformatf("ring frame %h not passed on, got valid %b frame %h", previous_in, ring_out_valid, outgoing));
          note_check("ring frames for other nodes passed on, hop less one, responses unchanged");
        end else if (ring_out_valid === 1'b1) begin
          take_response(outgoing, previous_in_valid);
        end
      end else if (bench_started && ring_out_valid === 1'b1 && outgoing.response && ring_low_cycles <= RESET_GRACE)
        take_response(outgoing, previous_in_valid);

      // An empty frame is all zeros, like an empty output slot
      if (bench_started && ring_out_valid === 1'b0) begin
        if (ring_out_data !== '0) fail($sformatf("empty ring frame with data %h", outgoing));
        note_check("empty ring frames all zeros");
      end
    end

    // This edge takes the frame now on ring_in
    if (debug && ring_in_valid) $display("debug %0d: ring frame in %h", cycle, incoming);
    if (ring_in_valid && ring_driven != null) begin
      ring_driven.taken = 1;
      ring_driven.sent_cycle = cycle;
      ring_driven.sent_ring = ring_cycle;
      ring_driven.taken_at = $realtime;
      ring_open.push_back(ring_driven);
    end
    previous_in_valid = ring_in_valid;
    previous_in = incoming;

    if (test_phase) begin
      ring_driven = null;
    end else if (ring_plan.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_plan.pop_front();
      ring_driven = ring_plan_request.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= dice.chance(30) ? 40'(dice.next64()) : '0;
      ring_driven = null;
    end
  end

  function automatic void take_response(frame_t frame, bit slot_was_request);
    int found = -1;
    if (!frame.response) begin
      fail($sformatf("ring frame %h appeared from an empty slot", frame));
      return;
    end
    if (frame.reserved !== 8'h00) fail("reserved bits of a response not 0");
    if (debug) $display("debug %0d: ring response %h", cycle, frame);
    foreach (ring_open[i])
      if (ring_open[i].frame.address == frame.address) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("response %h to no open request", frame));
      return;
    end
    if (ring_open[found].dropped && ring_low_cycles == 0)
      fail($sformatf("response %h to a request dropped by a ring reset", frame));
    if (slot_was_request && frame.done) fail("response with done at 1 in the slot of a taken request");
    ring_open[found].answered = 1;
    ring_open[found].done = frame.done;
    ring_open[found].data = frame.data;
    ring_open[found].answer_cycle = cycle;
    ring_open.delete(found);
    note_check("ring responses only for open requests, with the request's address");
  endfunction

  // REGISTER ACCESS
  task automatic ring_send(bit write, logic [6:0] address, logic [15:0] data, output ring_request request);
    frame_t frame;
    frame = '0;
    frame.hop = 0;
    frame.write = write;
    frame.address = address;
    frame.data = data;
    request = new();
    request.frame = frame;
    ring_plan.push_back(frame);
    ring_plan_request.push_back(request);
  endtask

  task automatic ring_wait(ring_request request, int timeout_ring_cycles);
    int waited = 0;
    while (!request.answered && waited < timeout_ring_cycles) begin
      @(posedge clk_ring);
      if (request.taken) waited++;
    end
    if (!request.answered)
      foreach (ring_open[i])
        if (ring_open[i] == request) begin
          ring_open.delete(i);
          break;
        end
  endtask

  task automatic ring_access(bit write, logic [6:0] address, logic [15:0] data, output bit answered,
                             output bit done, output logic [15:0] read_data);
    ring_request request;
    ring_send(write, address, data, request);
    ring_wait(request, 200);
    answered = request.answered;
    done = request.done;
    read_data = request.data;
    last_ring_sent = request.sent_cycle;
    last_ring_answer = request.answer_cycle;
  endtask

  task automatic do_reg_write(logic [6:0] address, logic [15:0] data);
    bit answered;
    bit done;
    logic [15:0] read_data;
    ring_access(1, address, data, answered, done, read_data);
    if (!answered) fail($sformatf("no ring response to a write of register %h", address));
    else if (!done) fail($sformatf("write of register %h answered with done at 0", address));
    else begin
      if (address >= REG_ROUTE_DATA && address < REG_ROUTE_DATA + 8) holding[address - REG_ROUTE_DATA] = data;
      if (address == REG_ROUTE_DEST) route_dest_image = data & 16'h83FF;
      if (address == REG_STATUS && data[9]) replay.clear(last_ring_sent, last_ring_answer);
    end
  endtask

  task automatic do_reg_read(logic [6:0] address, output logic [15:0] data);
    bit answered;
    bit done;
    ring_access(0, address, 0, answered, done, data);
    if (!answered) fail($sformatf("no ring response to a read of register %h", address));
    else if (!done) fail($sformatf("read of register %h answered with done at 0", address));
    if ((data & ~readable_bits(address)) !== 16'h0000)
      fail($sformatf("register %h read %h, bits outside its fields set", address, data));
    if (address == REG_STATUS && answered && done) check_replay_high(data[9]);
  endtask

  // A read that overlaps a core reset is left out, because the node answers it with done at 0.
  function automatic void check_replay_high(logic value);
    bit [1:0] allowed;
    if (last_ring_answer >= core_fall_cycle && last_ring_sent <= core_release_cycle + RESET_GRACE) return;
    allowed = replay.allowed(last_ring_sent, last_ring_answer);
    if ($isunknown(value)) fail("STATUS.replay_high read unknown");
    else if (value === 1'b1 && !allowed[1])
      fail($sformatf("STATUS.replay_high read 1, but the replay queue held at most %0d entries since the last clear",
                     replay.peak));
    else if (value !== 1'b1 && !allowed[0])
      fail($sformatf("STATUS.replay_high read %b, but it was set from cycle %0d and neither a clear nor a core reset came since",
                     value, replay.must_from));
    replay.read(last_ring_answer, value === 1'b1);
    note_check("STATUS.replay_high against the replay queue's bound, clears and core resets");
  endfunction

  task automatic expect_replay_high(bit expected, string message);
    logic [15:0] status;
    read_status(status);
    if (status[9] !== expected) fail(message);
  endtask


  task automatic do_read_status(output logic [15:0] status);
    int counted = 0;
    int accepted;
    int retired_max;
    int pending;
    int known = events_retired_known;
    do_reg_read(REG_STATUS, status);
    accepted = epoch_events.size();
    retired_max = events_possibly_retired();
    foreach (epoch_event_cycles[i])
      if (epoch_event_cycles[i] + 2 < last_ring_sent) counted++;
    pending = int'(status[6:4]);
    if (status[1]) fail("STATUS.busy seen high over the ring");
    if (pending > accepted - known || pending < counted - retired_max)
      fail($sformatf("STATUS pending events %0d, between %0d and %0d expected", pending,
                     counted - retired_max, accepted - known));
    learn_retired(counted - pending);
    for (int i = accepted - pending; i < counted; i++)
      if (i >= 0) begin
        if (epoch_events[i].gone_first < last_ring_sent) epoch_events[i].gone_first = last_ring_sent;
      end
    note_check("STATUS pending events against accepted and retired events");
  endtask

  task automatic wait_ready();
    logic [15:0] status = 0;
    int polls = 0;
    while (!status[0] && polls < 40) begin
      read_status(status);
      polls++;
    end
    if (!status[0]) fail("STATUS.ready never set after a core reset");
    if (!status[8]) fail("STATUS.link_up low after reset with the link idle");
    note_check("STATUS.ready after the health clear");
  endtask

  task automatic wait_events_retired(int max_polls);
    logic [15:0] status;
    int polls = 0;
    read_status(status);
    while (status[6:4] != 0 && polls < max_polls) begin
      repeat (40) @(posedge clk_core);
      read_status(status);
      polls++;
    end
    if (status[6:4] != 0) fail("events still pending after the wait");
  endtask

  // Route write through the holding register, writing only the words that differ
  task automatic do_route_write(int dest, bit upper, logic [127:0] word);
    logic [15:0] dest_value;
    bit answered;
    bit done;
    logic [15:0] read_data;
    ring_request request;
    table_version version;
    int waited = 0;
    for (int i = 0; i < 8; i++)
      if (holding[i] !== word[16*i +: 16]) do_reg_write(REG_ROUTE_DATA + 7'(i), word[16*i +: 16]);
    dest_value = {upper, 5'b0, 10'(dest)};
    if (route_dest_image !== dest_value) do_reg_write(REG_ROUTE_DEST, dest_value);

    // A burst write stalls the crossbar until the FIFO is full and sends the command as it
    // releases it, so the write meets a run of back-to-back lookups.
    if (route_burst_stall > 0) begin
      out_ready_pct = 0;
      repeat (route_burst_stall) @(posedge clk_core);
      out_ready_pct = 100;
    end
    ring_send(1, REG_ROUTE_CMD, CMD_WRITE, request);

    // Lookups may take the new stacks from the cycle the node takes the command, so the
    // model holds the write open from then until the response.
    while (!request.taken && waited < 200) begin
      @(posedge clk_ring);
      waited++;
    end
    if (request.taken) begin
      model.write_word(dest, upper, word, request.sent_cycle - MARGIN, NEVER);
      version = model.newest(dest, int'(upper));
    end
    ring_wait(request, 200);
    if (!request.answered || !request.done) begin
      fail($sformatf("route write of dest %0d not done", dest));
      if (version != null) void'(model.versions[dest][int'(upper)].pop_back());
    end else version.last = request.answer_cycle + MARGIN;
    if (debug) $display("debug %0d: route write dest %0d upper %0d %h in %0d..%0d", cycle, dest, upper, word,
                        request.sent_cycle, request.answer_cycle);
    note_check("route writes through ROUTE_DATA, ROUTE_DEST and ROUTE_CMD");
  endtask

  task automatic do_route_read_check(int dest, bit upper);
    logic [15:0] data;
    logic [127:0] expected = model.current_word(dest, upper);
    logic [15:0] dest_value = {upper, 5'b0, 10'(dest)};
    if (route_dest_image !== dest_value) do_reg_write(REG_ROUTE_DEST, dest_value);
    do_reg_write(REG_ROUTE_CMD, CMD_READ);
    for (int i = 0; i < 8; i++) begin
      do_reg_read(REG_ROUTE_DATA + 7'(i), data);
      holding[i] = data;
      if (data !== expected[16*i +: 16])
        fail($sformatf("route read of dest %0d %s word %0d: %h, expected %h", dest, upper ? "upper" : "lower",
                       i, data, expected[16*i +: 16]));
    end
    note_check("route reads of lane 0's table");
  endtask


  // REGISTER ACCESS SERVICE
  // Every register access runs in this one process, so that the access code exists once.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_STATUS = 2;
  localparam int OP_ROUTE_WRITE = 3;
  localparam int OP_ROUTE_READ = 4;

  class ring_command;
    int           kind;
    logic [6:0]   address;
    logic [15:0]  data;
    int           dest;
    bit           upper;
    logic [127:0] word;
    logic [15:0]  result;
    bit           finished;
  endclass

  ring_command ring_commands[$];

  initial begin
    ring_command command;
    forever begin
      while (ring_commands.size() == 0) @(posedge clk_ring);
      command = ring_commands.pop_front();
      case (command.kind)
        OP_WRITE: do_reg_write(command.address, command.data);
        OP_READ: do_reg_read(command.address, command.result);
        OP_STATUS: do_read_status(command.result);
        OP_ROUTE_WRITE: do_route_write(command.dest, command.upper, command.word);
        default: do_route_read_check(command.dest, command.upper);
      endcase
      command.finished = 1;
    end
  end

  task automatic ring_call(ring_command command);
    command.finished = 0;
    ring_commands.push_back(command);
    while (!command.finished) @(posedge clk_ring);
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    ring_command command = new();
    command.kind = OP_WRITE;
    command.address = address;
    command.data = data;
    ring_call(command);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    ring_command command = new();
    command.kind = OP_READ;
    command.address = address;
    ring_call(command);
    data = command.result;
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_command command = new();
    command.kind = OP_STATUS;
    ring_call(command);
    status = command.result;
  endtask

  task automatic route_write(int dest, bit upper, logic [127:0] word);
    ring_command command = new();
    command.kind = OP_ROUTE_WRITE;
    command.dest = dest;
    command.upper = upper;
    command.word = word;
    ring_call(command);
  endtask

  task automatic route_read_check(int dest, bit upper);
    ring_command command = new();
    command.kind = OP_ROUTE_READ;
    command.dest = dest;
    command.upper = upper;
    ring_call(command);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h read %h, expected %h", what, address, data, expected));
  endtask

  // RESETS
  task automatic reset_pins(bit core, bit link, bit ring, real length_ns);
    if (core || link) begin
      loss_marks++;
      foreach (waiting_groups[i])
        if (waiting_groups[i].loss_mark == LOSS_NONE) waiting_groups[i].loss_mark = loss_marks;
      stream_fresh_due = 1;
    end
    if (core) begin
      foreach (waiting_resends[i])
        if (waiting_resends[i].loss_mark == LOSS_NONE) waiting_resends[i].loss_mark = loss_marks;
      rst_core_n = 0;
      core_fall_cycle = cycle;
    end
    if (link) rst_link_n = 0;
    if (ring) begin
      foreach (ring_open[i]) ring_open[i].dropped = 1;
      rst_ring_n = 0;
    end
    if (debug) $display("debug %0d: reset core %0d link %0d ring %0d", cycle, core, link, ring);
    #(length_ns);
    if (debug) $display("debug %0d: reset released", cycle);
    if (core) begin
      core_reset_epoch();
      rst_core_n = 1;
      core_release_cycle = cycle;
    end
    if (link) begin
      rst_link_n = 1;
      link_release_cycle = link_cycle;
    end
    if (ring) begin
      rst_ring_n = 1;
      ring_open.delete();
    end
  endtask

  // A core reset discards events, replay entries and heads in flight, and clears the registers
  function automatic void core_reset_epoch();
    epoch++;
    core_reset_seen = 1;
    replay.core_reset();
    replay_bound = 0;
    model.core_reset(cycle);
    epoch_events.delete();
    epoch_event_cycles.delete();
    events_retired_known = 0;
    foreach (waiting_groups[i])
      foreach (waiting_groups[i].heads[j])
        if (waiting_groups[i].heads[j].state == HEAD_WAITING) waiting_groups[i].heads[j].state = HEAD_LOST;
    waiting_groups.delete();
    foreach (waiting_resends[i]) waiting_resends[i].origin.pending = null;
    waiting_resends.delete();
    for (int f = 0; f < 256; f++) flow_naks[f].delete();
    drop_new_min = 0;
    drop_new_max = 0;
    drop_resend_min = 0;
    drop_resend_max = 0;
    naks_accepted = 0;
    naks_resolved = 0;
    for (int i = 0; i < 8; i++) holding[i] = 0;
    route_dest_image = 0;
    held_valid = 0;
  endfunction

  // RUN PHASES

  task automatic write_routes(int upper_pct);
    foreach (stim.dest_pool[i]) begin
      logic [127:0] word;
      word[63:0] = stim.make_stack(dice.chance(95) ? dice.range(1, 8) : 0);
      word[127:64] = stim.make_stack(dice.chance(80) ? dice.range(1, 8) : 0);
      route_write(stim.dest_pool[i], 0, word);
      if (dice.chance(upper_pct)) begin
        word[63:0] = stim.make_stack(dice.chance(80) ? dice.range(1, 8) : 0);
        word[127:64] = stim.make_stack(dice.range(1, 8));
        route_write(stim.dest_pool[i], 1, word);
      end
    end
  endtask

  // Reset every domain, wait for ready, read the ID and write the routes of the run
  task automatic bring_up(int dest_count, int upper_pct, bit enable);
    logic [15:0] id;
    fork
      reset_pins(1, 1, 1, 16 * ring_period + 0.3);
    join
    bench_started = 1;
    repeat (4) @(posedge clk_ring);
    wait_ready();
    reg_read(REG_ID, id);
    if (id[7:4] !== 4'(METAL_REVISION))
      fail($sformatf("ID register %h gives metal revision %0d in bits 7:4, %0d expected", id, id[7:4], METAL_REVISION));
    if (id < ID_BASE + 2 || id > ID_BASE + 4)
      fail($sformatf("ID register %h, %h to %h expected", id, ID_BASE + 16'd2, ID_BASE + 16'd4));
    else lanes = int'(id - ID_BASE);
    note_check("ID register 0xB710 + LANES, metal revision 1 in bits 7:4");
    reg_expect(REG_CTRL, 16'h0000, "CTRL after reset");
    stim.choose_dests(dest_count);
    write_routes(upper_pct);
    if (enable) reg_write(REG_CTRL, 16'h0001);
  endtask

  // Wait until every transfer the bench started has come out
  task automatic quiesce(int limit);
    int waited = 0;
    while (waited < limit && (link_plan.size() > 0 || in_valid || nak_plan.size() > 0 || nak_current != null ||
                              event_plan.size() > 0 || waiting_groups.size() > 0 || waiting_resends.size() > 0)) begin
      @(posedge clk_core);
      waited++;
      if (waiting_groups.size() > 0 && cycle - last_activity > 600) break;
      if (waiting_resends.size() > 0 && cycle - last_activity > 600) break;
    end
    repeat (200) @(posedge clk_core);
    foreach (waiting_groups[i]) resolve_missing_group(waiting_groups[i], cycle);
    waiting_groups.delete();
    foreach (waiting_resends[i]) resolve_missing_resend(waiting_resends[i], cycle);
    waiting_resends.delete();
    if (link_plan.size() > 0) fail($sformatf("%0d beats never accepted by the link", link_plan.size()));
    if (nak_plan.size() > 0 || nak_current != null) fail("NAKs never accepted");
    if (event_plan.size() > 0) fail("events never accepted");
    note_check("every head out exactly once or dropped, every resend out or dropped");
  endtask

  task automatic check_counters();
    logic [15:0] value;
    reg_read(REG_DROP_NEW, value);
    if (int'(value) < drop_new_min || int'(value) > drop_new_max)
      fail($sformatf("DROP_NEW %0d, %0d..%0d expected", value, drop_new_min, drop_new_max));
    reg_read(REG_DROP_RESEND, value);
    if (int'(value) < drop_resend_min || int'(value) > drop_resend_max)
      fail($sformatf("DROP_RESEND %0d, %0d..%0d expected", value, drop_resend_min, drop_resend_max));
    reg_read(REG_NAKS, value);
    if (int'(value) != naks_accepted) fail($sformatf("NAKS %0d, %0d expected", value, naks_accepted));
    reg_read(REG_EVENTS, value);
    if (int'(value) < events_retired_known || int'(value) > epoch_events.size())
      fail($sformatf("EVENTS %0d, %0d..%0d expected", value, events_retired_known, epoch_events.size()));
    $display("counters: DROP_NEW %0d..%0d, DROP_RESEND %0d..%0d, NAKS %0d, events %0d", drop_new_min, drop_new_max,
             drop_resend_min, drop_resend_max, naks_accepted, epoch_events.size());
    note_check("DROP_NEW, DROP_RESEND, NAKS and EVENTS counters");
  endtask

  task automatic finish_traffic();
    quiesce(40000);
    if (epoch_events.size() > events_retired_known) wait_events_retired(200);
    check_counters();
  endtask

  function automatic void queue_event(logic [47:0] prefix, int len, longint delay);
    planned_event item = new();
    item.prefix = prefix;
    item.len = len;
    item.not_before = cycle + delay;
    event_plan.push_back(item);
  endfunction


  task automatic wait_link_drained(int limit);
    int waited = 0;
    while ((link_plan.size() > 0 || in_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // Head tag of slot k of the last beat in the link plan
  function automatic int tag_of(logic [511:0] beat, int k);
    return int'(beat[128*k + 84 +: 32]);
  endfunction

  // TEST STEPS
  // A health word that holds no destination of the run's pools, from a random start
  function automatic int quiet_word();
    int start = dice.range(0, 63);
    for (int i = 0; i < 64; i++) begin
      int word = (start + i) % 64;
      bit used = 0;
      foreach (stim.dest_pool[j])
        if (stim.dest_pool[j] / 16 == word) used = 1;
      foreach (stim.spare_dests[j])
        if (stim.spare_dests[j] / 16 == word) used = 1;
      if (!used) return word;
    end
    return start;
  endfunction

  function automatic int usable_dest(int min_ranks);
    foreach (stim.dest_pool[i]) begin
      bit good = 1;
      for (int r = 0; r < min_ranks; r++)
        if (stack_hops(model.current_stack(stim.dest_pool[i], r)) == 0) good = 0;
      if (good && model.newest(stim.dest_pool[i], 0).health) return stim.dest_pool[i];
    end
    return stim.dest_pool[0];
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_taken(int tag, int limit);
    int waited = 0;
    while (!by_tag.exists(tag) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!by_tag.exists(tag)) fail($sformatf("head tag %0d never accepted by the link", tag));
  endtask

  task automatic wait_left(int tag, int limit);
    int waited = 0;
    wait_taken(tag, limit);
    if (!by_tag.exists(tag)) return;
    while (by_tag[tag].state == HEAD_WAITING && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (by_tag[tag].state != HEAD_LEFT) fail($sformatf("head tag %0d did not come out", tag));
  endtask

  // NAK the last copy of a head that left, and wait for its resend
  task automatic nak_and_wait(int tag, int delay, int limit, output logic [127:0] resent);
    int waited = 0;
    resent = '0;
    schedule_nak(last_copy(tag), delay);
    while (by_tag[tag].pending == null && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    while (by_tag[tag].pending != null && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    resent = last_copy(tag);
  endtask

  function automatic logic [127:0] last_copy(int tag);
    for (int i = held_heads.size() - 1; i >= 0; i--)
      if (int'(held_heads[i][115:84]) == tag) return held_heads[i];
    return '0;
  endfunction

  // NAKs of held_heads[first] to held_heads[first + count - 1], offered back to back
  function automatic void plan_held_naks(int first, int count);
    for (int i = first; i < first + count; i++) begin
      planned_nak item = new();
      item.data = held_heads[i];
      item.due = nak_cycles;
      item.head_left = nak_cycles;
      nak_plan.push_back(item);
    end
  endfunction

  task automatic wait_naks_taken(int target, int limit);
    int waited = 0;
    while (naks_accepted < target && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // REPLAY QUEUE FILL
  // The crossbar stalls until dispatch has used up its egress credits on beats from the
  // FIFO, so no resend can leave the replay queue. NAKs of 100 held heads then fill it to 96
  // entries or more, and STATUS.replay_high must be set before the crossbar goes again.
  task automatic fill_replay(string when);
    int ready_pct = out_ready_pct;
    int waited = 0;
    int naks_before;
    int count = 0;
    bit chosen[int];

    // Heads for the crossbar to hold, with every earlier NAK resent
    nak_pct = 0;
    out_ready_pct = 100;
    for (int i = 0; i < 40; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 0, 255));
    wait_link_drained(20000);
    while ((nak_plan.size() > 0 || nak_current != null) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(300);

    out_ready_pct = 0;
    for (int i = 0; i < 30; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 0, 255));
    wait_cycles(300);

    // The newest copy of each head comes first from the back
    late_naks_allowed = 1;
    naks_before = naks_accepted;
    for (int i = held_heads.size() - 1; i >= 0 && count < 100; i--) begin
      int tag = int'(held_heads[i][115:84]);
      if (chosen.exists(tag)) continue;
      chosen[tag] = 1;
      if (!by_tag.exists(tag)) continue;
      if (by_tag[tag].pending != null || by_tag[tag].epoch != epoch) continue;
      plan_held_naks(i, 1);
      count++;
    end
    wait_naks_taken(naks_before + count, 600);
    wait_cycles(10);
    if (naks_accepted - naks_before < REPLAY_RESEND_ONLY)
      fail($sformatf("replay queue fill %s: %0d NAKs taken with the crossbar stalled, %0d needed", when,
                     naks_accepted - naks_before, REPLAY_RESEND_ONLY));
    else begin
      replay.high_from(cycle);
      expect_replay_high(1, $sformatf("STATUS.replay_high clear with %0d NAKs in the stalled replay queue %s",
                                      naks_accepted - naks_before, when));
    end
    replay.high_until(cycle);
    late_naks_allowed = 0;
    out_ready_pct = ready_pct;
    note_check("STATUS.replay_high set by a replay queue of 96 entries or more");
  endtask

  function automatic int count_log(longint first, longint last);
    int total = 0;
    foreach (out_log_cycle[i])
      if (out_log_cycle[i] >= first && out_log_cycle[i] < last) total += out_log_heads[i];
    return total;
  endfunction

  // Lookup latency of a head that left without waiting, from L0 to the egress register.
  // Where an edge of each clock met, the head is taken to have needed 6 cycles to L0.
  function automatic int lookup_latency(sent_head head);
    int front = head.group.front < 0 ? FRONT_CYCLES + 1 : head.group.front;
    return int'(head.out_cycle - 1 - head.in_cycle) - front - BACK_CYCLES;
  endfunction

  function automatic int stated_latency(sent_head head);
    return 7 + int'(lanes == 3 ? head.carried : head.group.after_heads);
  endfunction

  // Latency from dispatch to the transfer on out_*, for a head that left without waiting
  function automatic int dispatch_latency(sent_head head);
    return lookup_latency(head) + BACK_CYCLES;
  endfunction

  // WORKLOAD: LATENCY, FULL RATE, SUSTAINED TRAFFIC
  task automatic test_workload();
    longint worst = 0;
    int samples = 0;
    int lookup_worst = 0;
    int exact_samples = 0;
    int dest;
    longint link_start;
    longint enable_cycle;
    longint start;
    int heads;
    int fill;
    int stalled;
    int rate_dests[$];
    bring_up(16, 30, 1);
    dest = usable_dest(1);
    out_ready_pct = 100;

    // Isolated beats give the latency without contention. The figure takes 5 cycles to L0
    // for every beat, so it is an upper bound. Each head is held to the interface's latency
    // with its own cycles to L0: 7 cycles, and 8 for the heads that leave a cycle after the
    // first slots of their beat (a beat's second part at two lanes, the slots past the first
    // cycle of stream positions at three).
    for (int i = 0; i < 16; i++) begin
      logic [511:0] beat = stim.beat_to(4'hF, dest, dice.range(0, 255));
      int tag = tag_of(beat, 3);
      link_plan.push_back(beat);
      wait_left(tag, 400);
      if (by_tag.exists(tag)) begin
        if (by_tag[tag].state == HEAD_LEFT) begin
          longint latency = by_tag[tag].out_cycle - 1 - by_tag[tag].in_cycle;
          if (latency > worst) worst = latency;
          samples++;
        end
        for (int k = 0; k < 4; k++) begin
          sent_head head = by_tag[tag_of(beat, k)];
          if (head.state != HEAD_LEFT) continue;
          if (lookup_latency(head) > stated_latency(head))
            fail($sformatf("head tag %0d in slot %0d: lookup latency %0d cycles, %0d stated", head.tag, k,
                           lookup_latency(head), stated_latency(head)));
          if (lookup_latency(head) > lookup_worst) lookup_worst = lookup_latency(head);
          if (head.group.front > 0) exact_samples++;
        end
      end
      wait_cycles(20 + i);
    end
    $display("isolated beats: %0d samples, in_* transfer to out_valid at most %0d core cycles", samples, worst);
    $display("FIGURE lookup_latency_cycles %0d", worst - FRONT_CYCLES - BACK_CYCLES);
    $display("isolated heads: lookup latency at most %0d cycles, %0d heads with their cycles to L0 known", lookup_worst,
             exact_samples);
    if (lookup_worst > 8) fail("lookup latency above 8 cycles");
    note_check("lookup latency of isolated heads, 7 cycles and 8 for slots issued a cycle after their beat's first");

    // Full rate from a full FIFO
    reg_write(REG_CTRL, 16'h0000);
    wait_cycles(40);
    link_start = link_accepts;
    link_idle_pct = 0;
    for (int i = 0; i < 420; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 0, 255));
    foreach (stim.dest_pool[i])
      if (stack_hops(model.current_stack(stim.dest_pool[i], 0)) != 0) rate_dests.push_back(stim.dest_pool[i]);
    foreach (link_plan[i])
      for (int k = 0; k < 4; k++) link_plan[i][128*k + DEST_LSB +: 10] = 10'(rate_dests[(i + k) % rate_dests.size()]);
    stalled = 0;
    while (stalled < 40) begin
      @(posedge clk_link);
      if (in_valid && in_ready === 1'b0) stalled++;
      else stalled = 0;
    end
    fill = int'(link_accepts - link_start);
    $display("FIFO took %0d beats with dispatch disabled", fill);
    if (fill < 64 || fill > 68) fail($sformatf("FIFO took %0d beats while disabled, 64 entries and the registers around them expected", fill));
    note_check("FIFO capacity while CTRL.enable is 0");
    // Enable against a stalled crossbar, so the egress buffer fills too, then release
    out_ready_pct = 0;
    reg_write(REG_CTRL, 16'h0001);
    wait_cycles(40);
    stalled = 0;
    while (stalled < 40) begin
      @(posedge clk_link);
      if (in_valid && in_ready === 1'b0) stalled++;
      else stalled = 0;
    end
    enable_cycle = cycle;
    out_ready_pct = 100;
    wait_cycles(300);
    start = -1;
    foreach (out_log_cycle[i])
      if (out_log_cycle[i] > enable_cycle) begin
        start = out_log_cycle[i];
        break;
      end
    heads = start < 0 ? 0 : count_log(start, start + 200);
    if (debug)
      for (int i = 1; i < out_log_cycle.size(); i++)
        if (out_log_cycle[i] > start && out_log_cycle[i] < start + 200 && out_log_cycle[i] != out_log_cycle[i - 1] + 1)
          $display("debug: gap before output at %0d", out_log_cycle[i]);
    if (debug)
      foreach (out_log_cycle[i])
        if (out_log_cycle[i] >= start && out_log_cycle[i] < start + 200 && out_log_heads[i] != lanes)
          $display("debug: output at %0d with %0d heads, %0d resends", out_log_cycle[i], out_log_heads[i],
                   out_log_resends[i]);
    $display("backlogged window after an out_ready stall, from cycle %0d: %0d heads in 200 cycles", start, heads);
    $display("FIGURE lookup_rate_pct %0d", heads * 100 / (200 * lanes));
    if (heads < 200 * lanes) fail("lookup rate below one head per lane and cycle with the FIFO backlogged");
    note_check("lookup rate with the FIFO backlogged and out_ready high");

    // Sustained traffic with NAKs, events and backpressure
    wait_link_drained(20000);
    nak_pct = 2;
    out_ready_pct = 90;
    queue_random_beats(1500, 85, 3, 0, 255);
    queue_event(stim.random_prefix(), dice.range(1, 3), 400);
    queue_event(stim.random_prefix(), dice.range(2, 4), 1500);
    wait_link_drained(40000);
    nak_pct = 0;
    out_ready_pct = 100;
    finish_traffic();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    bring_up(32, 50, 1);
    out_ready_pct = 70;
    nak_pct = 6;
    link_idle_pct = 25;
    queue_random_beats(500, 60, 10, 0, 255);
    queue_event(stim.random_prefix(), dice.range(1, 3), 300);
    wait_cycles(300);
    for (int i = 0; i < 3; i++) begin
      logic [127:0] word;
      word[63:0] = stim.make_stack(dice.range(0, 8));
      word[127:64] = stim.make_stack(dice.range(1, 8));
      route_write(stim.dest_pool[dice.range(0, stim.dest_pool.size() - 1)], dice.chance(30), word);
    end
    out_ready_pct = 30;
    queue_random_beats(300, 90, 5, 0, 15);
    wait_cycles(600);
    out_ready_pct = 95;
    link_idle_pct = 0;
    queue_random_beats(300, 40, 20, 0, 3);
    queue_event(stim.random_prefix(), dice.range(1, 2), 100);
    wait_link_drained(40000);
    nak_pct = 0;
    out_ready_pct = 100;
    finish_traffic();
  endtask

  // REPLAY AND DRAIN ORDER
  task automatic test_replay();
    int dest_all;
    int dest_gap;
    int dest_one;
    int good;
    logic [127:0] word;
    logic [127:0] resent;
    logic [511:0] beat;
    int tag;
    int first;
    int second;
    int third;
    bring_up(16, 40, 1);
    out_ready_pct = 100;
    dest_all = stim.spare_dests[0];
    dest_gap = stim.spare_dests[1];
    dest_one = stim.spare_dests[2];
    route_write(dest_all, 0, {stim.make_stack(3), stim.make_stack(2)});
    route_write(dest_all, 1, {stim.make_stack(5), stim.make_stack(4)});
    route_write(dest_gap, 0, {stim.stack_with(0, 1, 1), stim.make_stack(6)});
    route_write(dest_gap, 1, {stim.make_stack(2), stim.make_stack(1)});
    route_write(dest_one, 0, {stim.stack_with(0, 2, 2), stim.make_stack(8)});

    // Rank by rank on a destination with four stacks
    beat = stim.beat_to(4'h1, dest_all, 10);
    tag = tag_of(beat, 0);
    link_plan.push_back(beat);
    wait_left(tag, 400);
    for (int rank = 1; rank < 4; rank++) begin
      nak_and_wait(tag, 0, 400, resent);
      if (head_rank(resent) != rank) fail($sformatf("resend %0d left on rank %0d", rank, head_rank(resent)));
    end
    schedule_nak(last_copy(tag), 0);
    wait_cycles(60);
    note_check("resends climb ranks 1, 2, 3 and the fourth NAK drops");

    // Unused rank 1 is skipped, and no stack above rank 0 drops
    beat = stim.beat_to(4'h2, dest_gap, 11);
    tag = tag_of(beat, 1);
    link_plan.push_back(beat);
    wait_left(tag, 400);
    nak_and_wait(tag, 0, 400, resent);
    if (head_rank(resent) != 2) fail($sformatf("resend skipped no unused stack, rank %0d", head_rank(resent)));
    beat = stim.beat_to(4'h4, dest_one, 12);
    tag = tag_of(beat, 2);
    link_plan.push_back(beat);
    wait_left(tag, 400);
    schedule_nak(last_copy(tag), 0);
    wait_cycles(60);
    note_check("resend skips an unused stack and drops without a usable one");

    // A late NAK keeps a new head of its flow behind the second resend
    good = usable_dest(2);
    beat = stim.beat_to(4'h1, good, 77);
    first = tag_of(beat, 0);
    link_plan.push_back(beat);
    beat = stim.beat_to(4'h1, good, 77);
    second = tag_of(beat, 0);
    link_plan.push_back(beat);
    wait_left(second, 400);
    schedule_nak(last_copy(first), 0);
    while (by_tag[first].pending == null) @(posedge clk_core);
    wait_cycles(4);
    beat = stim.beat_to(4'h3, good, 77);
    beat[128 + FLOW_LSB +: 8] = 8'd78;
    third = tag_of(beat, 0);
    link_plan.push_back(beat);
    link_plan.push_back(stim.beat_to(4'hF, good, 79));
    while (by_tag[first].pending != null) @(posedge clk_core);
    wait_cycles(15);
    schedule_nak(last_copy(second), 0);
    wait_left(third, 1000);
    if (by_tag[second].pending != null) fail("new head of a draining flow left before the late NAK's resend");
    note_check("late NAK after the first resend left: new head of the flow waits");

    // Two NAKs of one flow in consecutive cycles, queued while the egress is full. The
    // crossbar stalls as the first resend leaves, so the second, which is the flow's
    // newest, waits in the egress. The flow drains until NAK_HOLD cycles after the second
    // has left, whatever the first did.
    begin
      int flow = dice.range(128, 255);
      int first_nak;
      int second_nak;
      int waiting_head;
      good = usable_dest(2);
      beat = stim.beat_to(4'h3, good, flow);
      first_nak = tag_of(beat, 0);
      second_nak = tag_of(beat, 1);
      link_plan.push_back(beat);
      wait_left(second_nak, 400);
      out_ready_pct = 0;
      for (int i = 0; i < 12; i++) link_plan.push_back(stim.beat_to(4'h1, good, (flow + 1 + i) % 256));
      wait_cycles(40);
      schedule_nak(last_copy(first_nak), 0);
      schedule_nak(last_copy(second_nak), 0);
      for (int i = 0; i < 100 && by_tag[second_nak].pending == null; i++) @(posedge clk_core);
      if (by_tag[second_nak].pending == null) fail("two NAKs offered back to back not both accepted");
      wait_cycles(6);
      beat = stim.beat_to(4'h1, good, flow);
      waiting_head = tag_of(beat, 0);
      link_plan.push_back(beat);
      wait_cycles(20);
      stall_tag = first_nak;
      stall_cycles = 300;
      out_ready_pct = 100;
      wait_left(waiting_head, 2000);
      stall_tag = -1;
    end
    note_check("back-to-back NAKs of one flow: drain held by the newest resend across a crossbar stall");

    // NAK storm over few flows with backpressure
    out_ready_pct = 60;
    nak_pct = 25;
    queue_random_beats(400, 70, 5, 0, 7);
    wait_link_drained(40000);
    out_ready_pct = 100;
    queue_random_beats(100, 100, 0, 0, 3);
    wait_link_drained(40000);
    nak_pct = 0;
    finish_traffic();

    begin
      int latency;
      test_drain_release(latency);
      test_resend_held(latency);
      test_drain_every_flow(latency);
    end
    finish_traffic();
  endtask

  // DRAIN RELEASE
  // Feeds beats at full link rate, each with a head of flow_feed_flow[k] in slot k
  task automatic start_flow_feed(int slots, int flow0, int dest0, int flow1, int dest1, int every);
    int count = 0;
    flow_feed_slots = slots;
    flow_feed_every = every;
    flow_feed_flow[0] = flow0;
    flow_feed_dest[0] = dest0;
    flow_feed_flow[1] = flow1;
    flow_feed_dest[1] = dest1;
    flow_feed = 1;
    fork
      while (flow_feed) begin
        if (!flow_feed_paused && link_plan.size() < 4) begin
          logic [511:0] beat;
          for (int k = 0; k < 4; k++)
            if (k < flow_feed_slots && (k == 0 || count % flow_feed_every == 0))
              beat[128*k +: 128] = stim.make_head(flow_feed_dest[k], flow_feed_flow[k]);
            else beat[128*k +: 128] = stim.make_empty();
          link_plan.push_back(beat);
          count++;
        end
        @(posedge clk_core);
      end
    join_none
  endtask

  // NAK the heads of the armed flows in the next output beat that holds them all, each in
  // the cycle after the one before, and give the replay entry of the first once every NAK is
  // accepted
  task automatic nak_next(int flow, output resend_entry entry);
    int waited = 0;
    int count;
    entry = null;
    nak_next_flows.push_back(flow);
    count = nak_next_flows.size();
    while (armed_tags.size() < count && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (armed_tags.size() < count) begin
      fail($sformatf("no output beat with a new head of flow %0d and the other armed flows", flow));
      nak_next_flows.delete();
      return;
    end
    while (by_tag[armed_tags[count - 1]].pending == null && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    entry = by_tag[armed_tags[0]].pending;
    if (entry == null || by_tag[armed_tags[count - 1]].pending == null)
      fail($sformatf("NAKs of the heads tag %0d to %0d not accepted", armed_tags[0], armed_tags[count - 1]));
  endtask

  // The first new head of the watched flow after its newest resend must be dispatched in the
  // cycle after the NAK_HOLD-th cycle with nak_ready high that follows the resend's transfer,
  // so it leaves latency cycles later. It must have waited at L0 by then.
  task automatic expect_release(drain_watch watch, int latency, int limit);
    int waited = 0;
    longint hold_end;
    longint due;
    int front;
    while ((watch.first == null || nak_cycles < watch.entry.left_nak_cycles + NAK_HOLD) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (watch.entry.state != HEAD_LEFT) begin
      fail($sformatf("resend of tag %0d of flow %0d did not leave", watch.entry.origin.tag, watch.flow));
      return;
    end
    if (watch.first == null || nak_cycles < watch.entry.left_nak_cycles + NAK_HOLD) begin
      fail($sformatf("no new head of flow %0d left within %0d cycles of its resend", watch.flow, limit));
      return;
    end
    hold_end = nak_cycle_of[(watch.entry.left_nak_cycles + NAK_HOLD) % 4096];
    due = hold_end + 1 + latency;
    front = watch.first.group.front < 0 ? FRONT_CYCLES + 1 : watch.first.group.front;
    $display("drain of flow %0d: resend out in cycle %0d, NAK_HOLD over in cycle %0d, first new head out in cycle %0d, %0d from the allowed cycle",
             watch.flow, watch.entry.left_cycle, hold_end, watch.first_out, watch.first_out - due);
    if (watch.first.in_cycle + front > hold_end)
      fail($sformatf("head tag %0d of flow %0d reached L0 after the drain could end, so the release was not seen",
                     watch.first.tag, watch.flow));
    else if (watch.first_out < due)
      fail($sformatf("head tag %0d of flow %0d left %0d cycles before NAK_HOLD allows after the resend of tag %0d",
                     watch.first.tag, watch.flow, due - watch.first_out, watch.entry.origin.tag));
    else if (watch.first_out > due)
      fail($sformatf("flow %0d drained %0d cycles beyond NAK_HOLD: head tag %0d left in cycle %0d, due in %0d",
                     watch.flow, watch.first_out - due, watch.first.tag, watch.first_out, due));
  endtask

  // Beats of one head of flow 7 at full link rate. A head of the flow is NAKed in the cycle
  // after its transfer and its resend is taken at once, and the flow's next head must leave
  // exactly when NAK_HOLD allows. The rounds are 400 cycles apart, which moves their phase
  // against any free-running count. The dispatch latency comes from the heads before the
  // first NAK, which leave without waiting.
  task automatic test_drain_release(output int latency);
    int dest = stim.spare_dests[3];
    int first_tag;
    int samples = 0;
    int spread = 0;
    out_ready_pct = 100;
    nak_pct = 0;
    link_idle_pct = 0;
    route_write(dest, 0, {stim.make_stack(3), stim.make_stack(2)});
    route_write(dest, 1, {stim.make_stack(5), stim.make_stack(4)});
    first_tag = stim.next_tag;
    start_flow_feed(1, 7, dest, 0, 0, 1);
    wait_cycles(120);
    latency = -1;
    for (int tag = first_tag; tag < stim.next_tag; tag++)
      if (by_tag.exists(tag) && by_tag[tag].state == HEAD_LEFT && by_tag[tag].group.front > 0) begin
        int sample = dispatch_latency(by_tag[tag]);
        if (latency >= 0 && sample != latency) spread++;
        if (sample > latency) latency = sample;
        samples++;
      end
    $display("dispatch to out_* on undelayed heads: %0d cycles over %0d heads, %0d differing", latency, samples, spread);
    if (samples < 20 || spread > 0) fail($sformatf("no fixed dispatch latency: %0d heads, %0d differing", samples, spread));
    note_check("fixed latency from dispatch to out_* on undelayed heads");

    for (int round = 0; round < 5; round++) begin
      longint start = cycle;
      drain_watch watch = new();
      resend_entry entry;
      nak_next(7, entry);
      armed_tags.delete();
      if (entry == null) break;
      watch.flow = 7;
      watch.entry = entry;
      drain_watches.push_back(watch);
      expect_release(watch, latency, 600);
      drain_watches.delete();
      while (cycle < start + 400) @(posedge clk_core);
    end
    flow_feed = 0;
    wait_link_drained(4000);
    wait_cycles(40);
    note_check("a flow drains exactly NAK_HOLD nak_ready cycles after its newest resend has left");
  endtask

  // A round of the same for every flow, with the beats paused during the hold, so that the
  // backlog behind it stays short
  task automatic test_drain_every_flow(int latency);
    int dest = stim.spare_dests[3];
    start_flow_feed(1, 0, dest, 0, 0, 1);
    for (int flow = 0; flow < 256; flow++) begin
      drain_watch watch = new();
      resend_entry entry;
      flow_feed_flow[0] = flow;
      flow_feed_paused = 0;
      nak_next(flow, entry);
      armed_tags.delete();
      if (entry == null) break;
      watch.flow = flow;
      watch.entry = entry;
      drain_watches.push_back(watch);
      wait_cycles(10);
      flow_feed_paused = 1;
      expect_release(watch, latency, 600);
      drain_watches.delete();
    end
    flow_feed = 0;
    flow_feed_paused = 0;
    wait_link_drained(4000);
    wait_cycles(40);
    note_check("every flow drains exactly NAK_HOLD nak_ready cycles after its newest resend has left");
  endtask

  // The newest resend of flow 15 stands on out_data while the crossbar stalls, and the
  // empty beat of the dropped resend of flow 16 waits right behind it. Flow 15 drains until
  // NAK_HOLD cycles after the crossbar takes the resend, so no new head of it may follow at
  // once, whatever happened to the empty beat.
  task automatic test_resend_held(int latency);
    int dest_all = stim.spare_dests[6];
    int dest_low = stim.spare_dests[7];
    drain_watch watch = new();
    resend_entry entry;
    longint accepted;
    out_ready_pct = 100;
    route_write(dest_all, 0, {stim.make_stack(3), stim.make_stack(2)});
    route_write(dest_all, 1, {stim.make_stack(5), stim.make_stack(4)});
    route_write(dest_low, 0, {64'(0), stim.make_stack(4)});
    route_write(dest_low, 1, 128'(0));
    // Flow 16 stands in one beat of eight, so beats of flow 15 alone follow its NAK
    start_flow_feed(2, 15, dest_all, 16, dest_low, 8);
    wait_cycles(60);

    // The stall starts once every beat dispatched before the NAKs has left
    nak_next_flows.push_back(15);
    nak_next(16, entry);
    if (entry != null) begin
      watch.entry = entry;
      accepted = entry.accepted;
      out_stall_from = accepted + 8;
      out_stall_until = accepted + 8 + 150;
      watch.flow = 15;
      drain_watches.push_back(watch);
      if (by_tag[armed_tags[1]].pending.accepted != accepted + 1)
        fail("NAK of flow 16 not accepted in the cycle after the NAK of flow 15");
      while (watch.entry.state == HEAD_WAITING && cycle < out_stall_until + 20) @(posedge clk_core);
      if (watch.entry.left_cycle != out_stall_until + 1)
        fail($sformatf("resend of flow 15 left in cycle %0d, not as the beat held on out_data through the stall to cycle %0d",
                       watch.entry.left_cycle, out_stall_until));
      expect_release(watch, latency, 800);
      drain_watches.delete();
    end
    armed_tags.delete();
    out_stall_from = 0;
    out_stall_until = 0;
    flow_feed = 0;
    wait_link_drained(4000);
    wait_cycles(40);
    note_check("resend held on out_data with an empty beat behind it: its flow drains NAK_HOLD after the transfer");
  endtask

  // LINK EVENTS AND ROUTE WRITES
  task automatic test_events();
    logic [15:0] status;
    logic [511:0] beat;
    int d[8];
    bring_up(16, 0, 1);
    out_ready_pct = 100;
    for (int i = 0; i < 8; i++) d[i] = stim.spare_dests[i];
    for (int i = 0; i < 8; i++)
      route_write(d[i], 0, {stim.stack_with(4, 3, 1), stim.stack_with(3, i < 4 ? 1 : 2, 2)});
    route_write(d[0], 1, {stim.stack_with(5, 1, 4), stim.stack_with(2, 4, 4)});

    // Baseline
    for (int i = 0; i < 8; i++) begin
      link_plan.push_back(stim.beat_to(4'hF, d[i], i));
      wait_cycles(12);
    end
    wait_link_drained(2000);
    wait_cycles(60);

    // Route writes met by back-to-back lookups of one health word. The even positions of
    // the word route on rank 3 alone. The odd positions get rank 0 from writes sent as a
    // stalled FIFO drains, so each write's health bits arrive while lookups of the same
    // word stand in L2 and L3 of every lane.
    begin
      int base = 16 * quiet_word();
      for (int n = 0; n < 16; n += 2) route_write(base + n, 1, {stim.stack_with(5, 9, 10), 64'(0)});
      burst_feed = 1;
      burst_slots = 4;
      fork
        while (burst_feed) begin
          if (link_plan.size() < 16) begin
            logic [511:0] beat = '0;
            for (int k = 0; k < burst_slots; k++)
              beat[128*k +: 128] = stim.make_head(base + dice.range(0, 15), dice.range(0, 255));
            link_plan.push_back(beat);
          end
          @(posedge clk_core);
        end
      join_none
      route_burst_stall = 150;
      for (int n = 1; n < 16; n += 2) route_write(base + n, 0, {64'(0), stim.stack_with(6, 9, 12)});
      route_burst_stall = 0;
      note_check("route writes met by back-to-back lookups of the same health word");

      // An event that matches every usable stack of the word. Lane 3 stays free for scan
      // reads, so the clears of the word come in consecutive cycles while lanes 0 to 2
      // read it, and lookups after the retire find the bits cleared.
      burst_slots = 3;
      queue_event(48'd9, 1, 0);
      while (event_plan.size() > 0) @(posedge clk_core);
      wait_events_retired(150);
      wait_cycles(200);
      burst_feed = 0;
      wait_link_drained(4000);
      wait_cycles(40);
    end
    note_check("clears of one health word in consecutive cycles under lookups of that word");

    // An event in the middle of a stream of lookups
    link_idle_pct = 10;
    for (int i = 0; i < 60; i++) link_plan.push_back(stim.beat_to(4'hF, d[i % 4], 20 + i % 8));
    queue_event(48'h1, 1, 30);
    wait_link_drained(4000);
    wait_cycles(40);
    read_status(status);
    note_check("lookups avoid stacks of a pending event from L4 in n+2");

    // Retired: the scanner cleared the matching health bits
    wait_events_retired(150);
    for (int i = 0; i < 4; i++) link_plan.push_back(stim.beat_to(4'hF, d[i], 30));
    wait_link_drained(2000);
    wait_cycles(40);
    note_check("health bits cleared by the scan stay cleared after the event retires");

    // A route write with no event pending sets the health bits again
    route_write(d[1], 0, {stim.stack_with(4, 3, 1), stim.stack_with(6, 1, 2)});
    link_plan.push_back(stim.beat_to(4'hF, d[1], 31));
    wait_link_drained(2000);
    wait_cycles(40);

    // Route writes while an event is pending, across the destination space. Link traffic
    // to other destinations keeps the lanes busy, so the scan pass outlasts the writes.
    link_idle_pct = 0;
    keep_busy = 1;
    fork
      while (keep_busy) begin
        if (link_plan.size() < 16) link_plan.push_back(stim.beat_to(4'hF, stim.dest_pool[15], 90));
        @(posedge clk_core);
      end
    join_none
    wait_cycles(100);
    queue_event({36'h0, 6'd2, 6'd2}, 2, 0);
    while (event_plan.size() > 0) @(posedge clk_core);
    route_write(d[4], 0, {stim.stack_with(4, 3, 1), stim.stack_with(3, 2, 2)});
    route_write(d[5], 0, {stim.stack_with(4, 3, 1), stim.stack_with(3, 2, 3)});
    for (int i = 0; i < 4; i++)
      route_write(stim.dest_pool[i * 3], 0, {stim.stack_with(2, 3, 3), stim.stack_with(3 + i, 2, 2)});
    read_status(status);
    keep_busy = 0;
    if (status[6:4] == 0) $display("note: the event retired before the route writes finished");
    for (int i = 0; i < 4; i++) link_plan.push_back(stim.beat_to(4'hF, stim.dest_pool[i * 3], 40));
    link_plan.push_back(stim.beat_to(4'hF, d[4], 41));
    link_plan.push_back(stim.beat_to(4'hF, d[5], 42));
    wait_link_drained(2000);
    wait_events_retired(150);
    for (int i = 0; i < 4; i++) link_plan.push_back(stim.beat_to(4'hF, stim.dest_pool[i * 3], 43));
    link_plan.push_back(stim.beat_to(4'hF, d[4], 44));
    link_plan.push_back(stim.beat_to(4'hF, d[5], 45));
    wait_link_drained(2000);
    wait_cycles(40);
    note_check("route write of a stack matching a pending event gets health 0");

    // Lookups in flight across a route write
    link_idle_pct = 60;
    for (int i = 0; i < 80; i++) link_plan.push_back(stim.beat_to(4'h5, d[6], 50));
    wait_cycles(30);
    route_write(d[6], 0, {stim.stack_with(4, 3, 1), stim.stack_with(0, 2, 2)});
    wait_cycles(20);
    route_write(d[6], 0, {stim.stack_with(4, 3, 2), stim.stack_with(7, 4, 2)});
    wait_link_drained(4000);
    wait_cycles(40);
    link_idle_pct = 0;
    note_check("lookups dispatched before a route write use the old stack, after it the new");

    // Two events with one prefix
    queue_event(48'h3, 1, 0);
    queue_event(48'h3, 1, 0);
    while (event_plan.size() > 0) @(posedge clk_core);
    read_status(status);
    if (status[6:4] != 2) fail($sformatf("two events of one prefix: %0d pending", status[6:4]));
    for (int i = 0; i < 8; i++) link_plan.push_back(stim.beat_to(4'hF, d[i], 60));
    wait_events_retired(150);
    note_check("two events with the same prefix both pending, each retires");

    // Prefix of eight hops against seven and eight hop stacks
    begin
      logic [63:0] full = stim.stack_with(8, 4, 4);
      logic [63:0] short_stack = full;
      short_stack[HOPS_LSB +: 4] = 4'd7;
      route_write(d[7], 0, {stim.stack_with(6, 4, 3), full});
      route_write(d[3], 0, {stim.stack_with(6, 4, 3), short_stack});
      route_write(d[2], 0, {stim.stack_with(6, 4, 3), full});
      queue_event(full[47:0], 8, 0);
      queue_event(full[47:0], 8, 60);
      wait_cycles(20);
      for (int i = 0; i < 8; i++) link_plan.push_back(stim.beat_to(4'hF, d[i], 70));
      wait_link_drained(2000);
      wait_events_retired(150);
    end
    note_check("prefix length against hop count");

    // Background traffic with events
    link_idle_pct = 20;
    nak_pct = 5;
    queue_random_beats(300, 70, 10, 0, 255);
    queue_event(stim.random_prefix(), 1, 50);
    queue_event(stim.random_prefix(), 2, 200);
    queue_event(stim.random_prefix(), 3, 210);
    wait_link_drained(20000);
    nak_pct = 0;
    finish_traffic();
  endtask

  // REGISTER RING
  task automatic test_ring();
    logic [15:0] data;
    logic [15:0] expected;
    ring_request first;
    ring_request second;
    bring_up(8, 0, 0);

    // Every address after reset and the writes above
    for (int address = 0; address < 128; address++) begin
      logic [6:0] a = 7'(address);
      reg_read(a, data);
      expected = 16'h0000;
      if (a == REG_STATUS) expected = STATUS_READY | STATUS_LINK_UP;
      if (a == REG_ID) expected = ID_BASE + 16'(lanes);
      if (a == REG_ROUTE_DEST) expected = route_dest_image;
      if (a >= REG_ROUTE_DATA && a < REG_ROUTE_DATA + 8) expected = holding[a - REG_ROUTE_DATA];
      if (data !== expected) fail($sformatf("register %h read %h, expected %h", a, data, expected));
    end
    note_check("every address read, unused addresses 0");

    // Writes of all ones and of a pattern
    for (int address = 0; address < 128; address++) begin
      logic [6:0] a = 7'(address);
      logic [15:0] pattern;
      if (a == REG_ROUTE_CMD) continue;
      for (int round = 0; round < 2; round++) begin
        pattern = round == 0 ? 16'hFFFF : 16'(dice.next32());
        reg_write(a, pattern);
        reg_read(a, data);
        expected = pattern & writable_bits(a);
        if (a == REG_STATUS) expected = STATUS_READY | STATUS_LINK_UP;
        if (a == REG_ID) expected = ID_BASE + 16'(lanes);
        if (a == REG_CTRL) expected = pattern & 16'h0001;
        if (data !== expected) fail($sformatf("register %h written %h read %h, expected %h", a, pattern, data, expected));
        if (!is_used_address(a) && round == 0) break;
      end
    end
    reg_write(REG_CTRL, 16'h0000);
    reg_expect(REG_ROUTE_CMD, 16'h0000, "ROUTE_CMD reads 0");
    note_check("read-only bits and unused addresses ignore writes");

    // Route write and read back through the holding register
    for (int i = 0; i < 4; i++) begin
      logic [127:0] word = {stim.make_stack(dice.range(1, 8)), stim.make_stack(dice.range(0, 8))};
      route_write(stim.dest_pool[i], i % 2, word);
    end
    for (int i = 0; i < 4; i++) route_read_check(stim.dest_pool[i], i % 2);
    route_read_check(stim.dest_pool[5], 0);

    // A request while one is open is answered at once with done at 0
    ring_send(1, REG_ROUTE_DEST, 16'h0123, first);
    ring_send(1, REG_ROUTE_DATA + 3, 16'hBEEF, second);
    ring_wait(first, 200);
    ring_wait(second, 200);
    if (!first.answered || !first.done) fail("first of two back-to-back requests not done");
    if (!second.answered) fail("request while one is open got no response");
    else if (second.done) fail("request while one is open was performed");
    else if (second.answer_cycle > first.answer_cycle) fail("request while one is open not answered at once");
    route_dest_image = 16'h0123;
    reg_expect(REG_ROUTE_DATA + 3, holding[3], "request refused while one was open");
    note_check("request while one is open answered with done 0 and not performed");

    // Frames for other nodes, also while this node holds a response
    for (int round = 0; round < 6; round++) begin
      ring_request mine;
      frame_t foreign;
      ring_send(0, REG_ID, 0, mine);
      for (int i = 0; i < 12; i++) begin
        foreign = 40'(dice.next64());
        foreign.response = dice.chance(40);
        if (!foreign.response && foreign.hop == 0) foreign.hop = 6'(dice.range(1, 63));
        ring_plan.push_back(foreign);
        ring_plan_request.push_back(null);
      end
      ring_wait(mine, 200);
      if (!mine.answered || !mine.done || mine.data !== ID_BASE + 16'(lanes))
        fail("ID read among foreign frames failed");
    end
    note_check("response waits for an empty slot among foreign frames");

    // Counters count, and are read only
    reg_write(REG_CTRL, 16'h0001);
    out_ready_pct = 80;
    nak_pct = 10;
    queue_random_beats(150, 70, 30, 0, 255);
    queue_event(stim.random_prefix(), 1, 20);
    wait_link_drained(20000);
    nak_pct = 0;
    finish_traffic();
    for (int a = REG_DROP_NEW; a <= REG_EVENTS; a++) begin
      logic [15:0] earlier;
      reg_read(7'(a), earlier);
      reg_write(7'(a), ~earlier);
      reg_expect(7'(a), earlier, "counter write ignored");
    end
  endtask

  // RESETS
  task automatic test_resets(bit core, bit link, bit ring);
    int iterations = core && link ? 4 : 5;
    real length_ns;
    if (core && link && ring) test_capture();
    bring_up(16, 40, 1);
    length_ns = ring ? 16 * ring_period : (link ? 16 * link_period : 16 * core_period);
    if (core && link) length_ns = 16 * ring_period;
    if (ring && !core && !link) fill_replay("before the ring resets");
    for (int iteration = 0; iteration < iterations; iteration++) begin
      ring_request open_request;
      ring_request after_request;
      logic [15:0] dest_before;
      logic [15:0] data_before;
      logic [15:0] open_value;
      logic [15:0] after_value;
      int first_tag;

      // Random traffic state
      out_ready_pct = dice.range(50, 100);
      nak_pct = 5;
      link_idle_pct = dice.range(0, 40);
      queue_random_beats(300, 70, 5, 0, 255);
      if (dice.chance(60)) queue_event(stim.random_prefix(), dice.range(1, 3), dice.range(0, 200));
      wait_cycles(150 + dice.range(0, 200));

      // Sweep the start over the phases of a clock crossing
      if (link) @(posedge clk_link);
      else if (ring) @(posedge clk_ring);
      else @(posedge clk_core);
      #((link ? link_period : (ring ? ring_period : core_period)) * iteration / iterations + 0.01);
      // A register access in flight when the reset starts
      open_value = 16'(dice.next32());
      open_request = new();
      if (core || ring) ring_send(1, REG_ROUTE_DATA + 7, open_value, open_request);
      if (ring) #(ring_period * (1.2 + 0.4 * iteration));
      data_before = holding[7];
      dest_before = route_dest_image;
      if (core) begin
        queue_event(stim.random_prefix(), 1, 0);
        if (held_heads.size() > 0) schedule_nak(held_heads[held_heads.size() - 1], 0);
      end
      late_naks_allowed = 1;
      nak_pct = 0;
      fork
        reset_pins(core, link, ring, length_ns + 0.02);
        begin
          #(length_ns / 2.0);
          if (core) begin
            if (held_heads.size() > 1) schedule_nak(held_heads[0], 0);
            queue_event(stim.random_prefix(), 2, 0);
          end
        end
      join
      note_check($sformatf("%s%s%s reset of 16 own cycles in mid-traffic, swept over clock phases",
                           core ? "core " : "", link ? "link " : "", ring ? "ring " : ""));

      // A ring access in the first ring cycle after the reset, then one more
      @(posedge clk_ring);
      after_value = 16'h0200 + 16'(iteration);
      ring_send(1, REG_ROUTE_DEST, after_value, after_request);
      if (core || ring) ring_wait(open_request, 200);
      ring_wait(after_request, 200);
      if (ring && open_request.answered && open_request.done) fail("request in flight at a ring reset answered as done");
      if (link && !core && !ring && !(after_request.answered && after_request.done)) fail("ring access after a link reset not done");
      if (!after_request.answered) $display("note: access in the first ring cycle after the reset not taken");
      else if (!after_request.done) $display("note: access in the first ring cycle after the reset answered with done 0");
      begin
        logic [15:0] value;
        reg_read(REG_ROUTE_DEST, value);
        if (after_request.answered && after_request.done) begin
          if (value !== after_value) fail("access answered as done after a reset not performed");
        end else if (value === after_value) fail("access after a reset performed without a done response");
        if (!core && !(after_request.answered && after_request.done) && value !== dest_before)
          fail("ROUTE_DEST changed by an access that was not done");
        if (core && !(after_request.answered && after_request.done) && value !== 16'h0000)
          fail("ROUTE_DEST not reset by the core reset");
        route_dest_image = value;
        reg_read(REG_ROUTE_DATA + 7, value);
        if (open_request.answered && open_request.done && !core) begin
          if (value !== open_value) fail("access answered as done before a reset not performed");
        end else if (core) begin
          if (value !== 16'h0000) fail("ROUTE_DATA not reset by the core reset");
        end else if (value !== data_before && value !== open_value)
          fail("ROUTE_DATA changed by an access in flight at a ring reset to another value");
        if (open_request.answered && !open_request.done && value === open_value)
          fail("access answered with done 0 was performed");
        holding[7] = value;
      end
      note_check("ring access in the first ring cycle after the reset performed at most once");
      late_naks_allowed = 0;
      if (ring && !core && !link) begin
        expect_replay_high(1, "STATUS.replay_high cleared by a ring reset");
        note_check("STATUS.replay_high kept over a ring reset");
      end

      if (core) begin
        logic [15:0] value;
        wait_ready();
        reg_expect(REG_CTRL, 16'h0000, "CTRL after a core reset");
        for (int i = 1; i < 8; i++) reg_expect(REG_ROUTE_DATA + 7'(i), 16'h0000, "ROUTE_DATA after a core reset");
        reg_expect(REG_DROP_NEW, 16'h0000, "DROP_NEW after a core reset");
        reg_read(REG_EVENTS, value);
        if (int'(value) > epoch_events.size()) fail($sformatf("EVENTS %0d after a core reset, %0d events since", value,
                                                              epoch_events.size()));
        note_check("registers reset by the core reset");
        for (int i = 0; i < 3; i++) route_read_check(stim.dest_pool[i], 0);
        note_check("route tables kept over a core reset");
        // Health bits are 0 until the routes are written again
        reg_write(REG_CTRL, 16'h0001);
        wait_link_drained(20000);
        quiesce(4000);
        reg_read(REG_DROP_NEW, value);
        if (int'(value) < drop_new_min || int'(value) > drop_new_max)
          fail($sformatf("DROP_NEW %0d after a core reset, %0d..%0d expected", value, drop_new_min, drop_new_max));
        if (heads_out > 0 && drop_new_min == 0) $display("note: no head dropped after the core reset");
        note_check("every lookup drops after a core reset until the routes are written");
        reg_write(REG_CTRL, 16'h0000);
        write_routes(40);
        reg_write(REG_CTRL, 16'h0001);
      end
      wait_link_drained(40000);
      finish_traffic();
    end

    // A core reset in mid-traffic with replay_high set, and the first read the node performs
    // after it. Reads refused with done at 0 while the core leaves the reset are sent again.
    if (core && !link && !ring) begin
      ring_request first_read;
      int attempts = 0;
      fill_replay("before a core reset");
      out_ready_pct = 80;
      nak_pct = 5;
      link_idle_pct = 10;
      queue_random_beats(200, 70, 5, 0, 255);
      wait_cycles(200);
      late_naks_allowed = 1;
      nak_pct = 0;
      reset_pins(1, 0, 0, 16 * core_period + 0.02);
      do begin
        ring_send(0, REG_STATUS, 0, first_read);
        ring_wait(first_read, 200);
        attempts++;
      end while (first_read.answered && !first_read.done && attempts < 16);
      if (!first_read.answered || !first_read.done)
        fail("no STATUS read performed in the first ring cycles after a core reset");
      else if (first_read.data[9] !== 1'b0)
        fail($sformatf("STATUS.replay_high read %b in the first read after a core reset", first_read.data[9]));
      $display("first STATUS read after the core reset performed at attempt %0d, %0d core cycles after the release",
               attempts, first_read.answer_cycle - core_release_cycle);
      note_check("STATUS.replay_high 0 in the first read after a core reset in mid-traffic");
      late_naks_allowed = 0;
      wait_ready();
      write_routes(40);
      reg_write(REG_CTRL, 16'h0001);
      wait_link_drained(40000);
      finish_traffic();
    end

    // Link and core resets of their own minimum lengths, the core reset starting at every
    // nanosecond from inside the link reset to after the link side has left it, so that it
    // meets each step of the FIFO flush handshake
    if (core && link && ring) begin
      for (int step = 0; step < 24; step++) begin
        fork
          reset_pins(0, 1, 0, 16 * link_period + 0.02);
          begin
            #(6.0 + step * 1.0);
            reset_pins(1, 0, 0, 16 * core_period + 0.02);
          end
        join
        wait_ready();
        reg_write(REG_CTRL, 16'h0001);
        queue_random_beats(4, 70, 0, 0, 255);
        wait_link_drained(2000);
        quiesce(2000);
        check_counters();
      end
      note_check("core reset swept across the link flush handshake");
    end

    // A long link reset shows the flush in STATUS.link_up
    if (link && !core && !ring) begin
      logic [15:0] status;
      queue_random_beats(100, 70, 5, 0, 255);
      wait_cycles(100);
      fork
        reset_pins(0, 1, 0, 400 * link_period);
        begin
          #(40 * link_period);
          read_status(status);
          if (status[8]) fail("STATUS.link_up high during a link reset");
        end
      join
      wait_cycles(40);
      read_status(status);
      if (!status[8]) fail("STATUS.link_up low after the link reset");
      note_check("STATUS.link_up low during a link reset and high after the flush");
      wait_link_drained(40000);
      finish_traffic();
      test_link_reset_parts();
    end

    if (core && !link && !ring) test_route_command_reset();
  endtask

  // LINK RESET WITH SLOTS OF A BEAT NOT YET ISSUED
  // Flow 11 drains, so a beat whose last slot holds a head of flow 11 issues only its first
  // slots and keeps the rest waiting in dispatch: slots 2 and 3 at two lanes, slot 3 at three
  // lanes, where the beat starts the stream again because the FIFO ran empty before it. A
  // link reset must lose the waiting slots. The first beat taken after the reset holds heads
  // in slots 0 and 1 only and is offered from the first cycle in which in_ready is high, with
  // 20 beats behind it. Its heads must all leave, at three lanes from a stream that starts
  // again at slot 0. At four lanes the whole beat waits. Full-rate beats of four heads then
  // meet link resets at random moments.
  task automatic test_link_reset_parts();
    int dest = stim.spare_dests[4];
    out_ready_pct = 100;
    nak_pct = 0;
    link_idle_pct = 0;
    route_write(dest, 0, {stim.make_stack(3), stim.make_stack(2)});
    route_write(dest, 1, {stim.make_stack(5), stim.make_stack(4)});
    for (int round = 0; round < 2; round++) begin
      logic [511:0] beat;
      int drain_tag;
      int high_tag;
      int first_tag;
      int second_tag;
      int tags[4];
      int waited = 0;
      beat = stim.beat_to(4'h1, dest, 11);
      drain_tag = tag_of(beat, 0);
      link_plan.push_back(beat);
      wait_left(drain_tag, 400);
      schedule_nak(last_copy(drain_tag), 0);
      while (by_tag[drain_tag].pending == null && waited < 100) begin
        @(posedge clk_core);
        waited++;
      end
      beat = stim.beat_to(4'hF, dest, 41);
      beat[128 + FLOW_LSB +: 8] = 8'd42;
      beat[256 + FLOW_LSB +: 8] = 8'd43;
      beat[384 + FLOW_LSB +: 8] = 8'd11;
      high_tag = tag_of(beat, 3);
      for (int k = 0; k < 4; k++) tags[k] = tag_of(beat, k);
      link_plan.push_back(beat);
      wait_taken(high_tag, 400);
      while (cycle < by_tag[high_tag].in_cycle + 20) @(posedge clk_core);
      if (lanes < 4)
        for (int k = 0; k < lanes; k++)
          if (by_tag[tags[k]].state != HEAD_LEFT)
            fail($sformatf("slot %0d of the beat did not leave with slot 0 before the link reset", k));
      if (by_tag[high_tag].state != HEAD_WAITING) fail("head of the draining flow 11 left before the link reset");
      fork
        reset_pins(0, 1, 0, 16 * link_period + 0.02);
        begin
          while (in_ready !== 1'b0) @(posedge clk_link);
          beat = stim.beat_to(4'h3, dest, 44);
          first_tag = tag_of(beat, 0);
          second_tag = tag_of(beat, 1);
          link_plan.push_back(beat);
          for (int i = 0; i < 20; i++) link_plan.push_back(stim.make_beat(stim.random_mask(70), 0, 100, 255));
        end
      join
      wait_left(first_tag, 2000);
      wait_left(second_tag, 200);
      if (by_tag[first_tag].state != HEAD_LEFT || by_tag[second_tag].state != HEAD_LEFT)
        fail($sformatf("first beat after a link reset with slots not yet issued: head tags %0d and %0d did not both leave",
                       first_tag, second_tag));
      if (lanes < 4)
        for (int k = lanes; k < 4; k++)
          if (by_tag[tags[k]].state == HEAD_LEFT)
            fail($sformatf("slot %0d of the beat, not yet issued at the link reset, left after it", k));
      wait_link_drained(4000);
      wait_cycles(200);
    end
    if (lanes < 4)
      note_check("link reset with slots of a beat not yet issued: they are lost, the next beat's heads all leave");
    else
      note_check("link reset with a beat waiting in dispatch: the heads of the next beat all leave");

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 60; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 100, 255));
      wait_cycles(40 + dice.range(0, 40));
      reset_pins(0, 1, 0, 16 * link_period + 0.02);
      wait_link_drained(20000);
    end
    note_check("link resets at random moments in full-rate traffic of four-head beats");
    finish_traffic();
  endtask

  // ROUTE COMMAND AT A CORE RESET
  // The tables keep a route write over a core reset, so the answer to ROUTE_CMD tells the
  // master whether the word changed: done 1 when it did and done 0 when it did not. The
  // reset pin falls at a sweep of delays after the node takes the command, across the
  // core's acknowledge and the ring node's take of the answer.
  task automatic route_command(int dest, logic [127:0] word, real reset_after_ns, output ring_request request);
    int waited = 0;
    for (int i = 0; i < 8; i++)
      if (holding[i] !== word[16*i +: 16]) reg_write(REG_ROUTE_DATA + 7'(i), word[16*i +: 16]);
    if (route_dest_image !== 16'(dest)) reg_write(REG_ROUTE_DEST, 16'(dest));
    ring_send(1, REG_ROUTE_CMD, CMD_WRITE, request);
    while (!request.taken && waited < 20000) begin
      #(0.05);
      waited++;
    end
    fork
      if (reset_after_ns >= 0.0 && request.taken) begin
        if (request.taken_at + reset_after_ns > $realtime) #(request.taken_at + reset_after_ns - $realtime);
        reset_pins(1, 0, 0, 16 * core_period + 0.02);
      end
      ring_wait(request, 200);
    join
  endtask

  task automatic read_route_word(int dest, output logic [127:0] word);
    logic [15:0] data;
    if (route_dest_image !== 16'(dest)) reg_write(REG_ROUTE_DEST, 16'(dest));
    reg_write(REG_ROUTE_CMD, CMD_READ);
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_ROUTE_DATA + 7'(i), data);
      holding[i] = data;
      word[16*i +: 16] = data;
    end
  endtask

  task automatic test_route_command_reset();
    int dest = stim.spare_dests[5];
    logic [127:0] previous;
    logic [127:0] word;
    logic [127:0] got;
    ring_request request;
    real answer_ns;
    int performed = 0;
    int refused = 0;

    // Without a reset, for the time from the node's take to the answer
    previous = {64'(0), stim.make_stack(3)};
    route_command(dest, previous, -1.0, request);
    if (!request.answered || !request.done) fail("route command without a reset not done");
    model.write_word(dest, 0, previous, request.sent_cycle - MARGIN, request.answer_cycle + MARGIN);
    answer_ns = (request.answer_cycle - request.sent_cycle) * core_period;
    $display("route command: answered %0d core cycles after the node took it", request.answer_cycle - request.sent_cycle);

    for (int step = 0; step < 24; step++) begin
      real delay = 0.3 + step * answer_ns / 24.0;
      word = {64'(0), stim.make_stack(3)};
      route_command(dest, word, delay, request);
      if (!request.answered) fail($sformatf("route command met by a core reset %0.1f ns after its take got no answer", delay));
      wait_ready();
      read_route_word(dest, got);
      if (got === word) begin
        performed++;
        model.keep_word(dest, 0, word);
      end else refused++;
      if (request.answered && request.done && got !== word)
        fail($sformatf("route command with the core reset pin falling %0.1f ns after its take, %0.1f ns before its answer without one: done 1, but the word reads %h, not %h",
                       delay, answer_ns - delay, got, word));
      else if (request.answered && !request.done && got !== previous)
        fail($sformatf("route command with the core reset pin falling %0.1f ns after its take, %0.1f ns before its answer without one: done 0, but the word reads %h, %s",
                       delay, answer_ns - delay, got, got === word ? "the new word" : "neither word"));
      if (got === word) previous = word;
    end
    $display("route commands met by a core reset: %0d performed, %0d not", performed, refused);
    note_check("route command at a core reset: done 1 exactly when the table word changed");
  endtask

  // TEST MODE
  // Shift windows here carry no scan_clk pulse, so every edge that reaches a domain comes
  // from a capture, and stitched chains keep their contents.
  task automatic capture_open();
    scan_en = 1'b0;
    #(12 * ring_period);
  endtask

  // The ring side closes up to four ring cycles after scan_en rises.
  task automatic capture_close();
    scan_en = 1'b1;
    #(2 * scan_period);
  endtask

  // The two core edges of one capture, with the event ready rule of the interface
  function automatic void capture_edges(ref int claimed, ref bit ready, input bit in_reset);
    for (int e = 0; e < 2; e++) begin
      if (in_reset) begin
        claimed = 0;
        ready = 0;
      end else begin
        if (ready && evt_valid) claimed++;
        ready = claimed < EVENT_ENTRIES;
      end
    end
  endfunction

  // From power-up in test mode: one capture with every reset pin low, then three with
  // events offered in every cycle. Two core edges per capture move evt_ready through
  // 1, 1, 0, and no other count of edges gives that sequence. The ring passes a frame in
  // each capture and holds its output through shift.
  task automatic test_capture();
    frame_t frames[4];
    frame_t stray;
    logic [39:0] held_out;
    int claimed = 0;
    bit ready = 0;

    test_phase = 1;
    scan_hold = 1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(4 * scan_period);

    for (int k = 0; k < 4; k++) begin
      frames[k] = 40'(dice.next64());
      frames[k].response = k == 3;
      if (!frames[k].response && frames[k].hop == 0) frames[k].hop = 6'(dice.range(1, 63));
    end

    // Every reset pin low, acting without its synchronizer
    ring_in_valid = 1'b1;
    ring_in_data = frames[0];
    // +reset_in_capture plays a tester that breaks the reset pin rule: the pins rise in this
    // capture near the edges of their domains (core pulses from about 8 ns after scan_en
    // falls, link pulses from about 12 ns, ring edges from about 14 ns).
    if ($test$plusargs("reset_in_capture"))
      fork
        begin
          #(8.0) rst_core_n = 1'b1;
          #(4.0) rst_link_n = 1'b1;
          #(8.0) rst_ring_n = 1'b1;
        end
      join_none
    capture_open();
    capture_edges(claimed, ready, 1);
    if (evt_ready !== 1'b0 || nak_ready !== 1'b0 || out_valid !== 1'b0 || in_ready !== 1'b0)
      fail($sformatf("capture with the resets low left evt_ready %b, nak_ready %b, out_valid %b, in_ready %b",
                     evt_ready, nak_ready, out_valid, in_ready));
    if (ring_out_valid !== 1'b0 || ring_out_data !== '0) fail("ring node not reset by a capture with rst_ring_n low");
    capture_close();

    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_ring_n = 1'b1;
    evt_prefix = 48'(dice.next64());
    evt_len = 4'd1;
    evt_valid = 1'b1;
    for (int k = 1; k < 4; k++) begin
      ring_in_data = frames[k];
      capture_open();
      capture_edges(claimed, ready, 0);
      if (evt_ready !== ready)
        fail($sformatf("capture %0d: evt_ready %b with %0d events claimed over two core edges a capture",
                       k, evt_ready, claimed));
      if (nak_ready !== 1'b1) fail($sformatf("capture %0d: nak_ready low with the replay queue empty", k));
      if (out_valid !== 1'b0) fail($sformatf("capture %0d: out_valid high without a beat", k));
      if (ring_out_valid !== 1'b1 || ring_out_data !== forward(frames[k]))
        fail($sformatf("capture %0d: ring frame %h not passed on, got valid %b frame %h", k, frames[k],
                       ring_out_valid, ring_out_data));
      capture_close();

      // Shift without scan_clk: no domain moves
      held_out = ring_out_data;
      stray = frames[k];
      stray.data = ~stray.data;
      ring_in_data = stray;
      #(8 * ring_period);
      if (ring_out_data !== held_out) fail($sformatf("capture %0d: ring output changed in shift without scan_clk", k));
      if (evt_ready !== ready) fail($sformatf("capture %0d: evt_ready changed in shift without scan_clk", k));
    end
    note_check("test mode: resets act at the pin, two core edges per capture, none in shift");
    note_check("test mode: ring frames pass on clk_ring in capture, ring output held in shift");

    // Back to functional mode, then the run's own reset
    evt_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(scan_period);
    scan_hold = 0;
    repeat (4) @(posedge clk_ring);
    test_phase = 0;
  endtask

  // SATURATED LANES
  task automatic test_saturate();
    longint worst_retire = 0;
    longint worst_resend = 0;
    int next_check = 0;
    logic [15:0] status;
    bring_up(16, 60, 1);
    out_ready_pct = 65;
    nak_pct = 3;
    link_idle_pct = 0;
    for (int i = 0; i < 4; i++) queue_event(stim.random_prefix(), dice.range(1, 2), i * 3);
    for (int block = 0; block < 30; block++) begin
      for (int i = 0; i < 300; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 0, 255));
      while (link_plan.size() > 100) begin
        wait_cycles(60);
        read_status(status);
        foreach (epoch_events[i]) begin
          longint age = cycle - epoch_event_cycles[i];
          if (i >= events_retired_known && age > PASS_MAX_CYCLES + 400)
            fail($sformatf("event %0d pending %0d cycles after it was accepted", i, age));
        end
        foreach (waiting_resends[i]) begin
          longint age = cycle - waiting_resends[i].accepted;
          if (age > worst_resend) worst_resend = age;
        end
        if (status[6:4] == 0 && event_plan.size() == 0 && cycle < 14000)
          for (int i = 0; i < 4; i++) queue_event(stim.random_prefix(), dice.range(1, 3), i);
      end
      if (cycle > 16000) break;
    end
    for (int i = 0; i < epoch_events.size(); i++)
      if (i < events_retired_known) begin
        if (epoch_event_cycles[i] > worst_retire) worst_retire = epoch_event_cycles[i];
      end
    $display("events accepted %0d, retired %0d; oldest waiting resend seen %0d cycles", epoch_events.size(),
             events_retired_known, worst_resend);
    if (worst_resend > 4000) fail($sformatf("a resend waited %0d cycles under saturated traffic", worst_resend));
    note_check("events retire within a pass of 16,384 cycles under saturated traffic");
    note_check("resends leave under saturated traffic");
    nak_pct = 0;
    out_ready_pct = 100;
    wait_link_drained(40000);
    finish_traffic();
  endtask

  // BACK-TO-BACK AT ONE BELOW FULL
  task automatic test_backtoback();
    int stalled;
    int fill;
    longint start;
    int good;
    int naks_before;
    int first_resend;
    int resends_before_new;
    bit counting;
    bring_up(16, 50, 0);
    good = usable_dest(2);
    out_ready_pct = 100;

    // Beats: the FIFO takes back-to-back beats up to full and no more
    link_idle_pct = 0;
    start = link_accepts;
    for (int i = 0; i < 90; i++) link_plan.push_back(stim.make_beat(4'hF, 0, 0, 255));
    stalled = 0;
    while (stalled < 40) begin
      @(posedge clk_link);
      if (in_valid && in_ready === 1'b0) begin
        stalled++;
        if (link_accepts - start < 60) fail("in_ready low with the FIFO nearly empty");
      end else stalled = 0;
    end
    fill = int'(link_accepts - start);
    if (fill < 64 || fill > 68) fail($sformatf("FIFO took %0d beats, 64 entries and the registers around them expected", fill));
    $display("FIFO took %0d back-to-back beats", fill);
    note_check("back-to-back beats up to a full FIFO, none lost");
    reg_write(REG_CTRL, 16'h0001);
    wait_link_drained(20000);
    wait_cycles(100);

    // Events: four back-to-back are taken in four cycles, the fifth waits for a retire
    for (int i = 0; i < 5; i++) queue_event(stim.random_prefix(), dice.range(1, 3), 0);
    wait_cycles(40);
    if (epoch_events.size() != 4) fail($sformatf("%0d of five back-to-back events taken", epoch_events.size()));
    else if (epoch_event_cycles[3] - epoch_event_cycles[0] != 3) fail("four events not taken in four cycles");
    wait_events_retired(200);
    note_check("back-to-back events at one below full");

    // NAKs: fill the egress, then 128 NAKs back-to-back and one more
    good = stim.spare_dests[0];
    route_write(good, 0, {stim.stack_with(3, 9, 9), stim.stack_with(2, 10, 9)});
    for (int i = 0; i < 40; i++) link_plan.push_back(stim.beat_to(4'hF, good, 200 + i % 20));
    wait_link_drained(20000);
    wait_cycles(60);
    out_ready_pct = 0;
    wait_cycles(2);
    for (int i = 0; i < 30; i++) link_plan.push_back(stim.beat_to(4'hF, good, 100 + i % 10));
    wait_cycles(200);
    late_naks_allowed = 1;
    naks_before = naks_accepted;

    // With no credit left no resend leaves the queue, which holds exactly the NAKs taken
    begin
      int first = held_heads.size() - 129;
      plan_held_naks(first, REPLAY_RESEND_ONLY - 1);
      wait_naks_taken(naks_before + REPLAY_RESEND_ONLY - 1, 300);
      wait_cycles(20);
      expect_replay_high(0, "STATUS.replay_high set with 95 entries in the replay queue");
      plan_held_naks(first + REPLAY_RESEND_ONLY - 1, 1);
      wait_naks_taken(naks_before + REPLAY_RESEND_ONLY, 300);
      wait_cycles(10);
      replay.high_from(cycle);
      expect_replay_high(1, "STATUS.replay_high clear with 96 entries in the replay queue");
      note_check("STATUS.replay_high clear at 95 replay entries and set at 96");
      plan_held_naks(first + REPLAY_RESEND_ONLY, 129 - REPLAY_RESEND_ONLY);
    end
    wait_cycles(300);
    if (naks_accepted - naks_before != REPLAY_ENTRIES)
      fail($sformatf("%0d NAKs taken into the replay queue of 128 entries", naks_accepted - naks_before));
    note_check("back-to-back NAKs up to a full replay queue");

    // A clear performed while the queue is high meets a set in the same cycle
    reg_write(REG_STATUS, STATUS_REPLAY_HIGH);
    expect_replay_high(1, "STATUS.replay_high cleared by a write in cycles with 128 replay entries; the set must win");
    note_check("STATUS.replay_high set and cleared in one cycle: the set wins");
    replay.high_until(cycle);
    first_resend = out_log_cycle.size();
    out_ready_pct = 100;
    wait_link_drained(20000);
    quiesce(20000);
    late_naks_allowed = 0;

    // Above 96 entries only resends are dispatched
    resends_before_new = 0;
    counting = 0;
    for (int i = first_resend; i < out_log_cycle.size(); i++) begin
      if (out_log_resends[i] > 0) counting = 1;
      if (counting && out_log_new[i] > 0) break;
      if (counting) resends_before_new += out_log_resends[i];
    end
    $display("resends before the first new head after the stall: %0d", resends_before_new);
    if (resends_before_new < 129 - REPLAY_RESEND_ONLY)
      fail($sformatf("new heads dispatched with the replay queue above 96 entries (%0d resends first)", resends_before_new));
    note_check("with 96 or more replay entries only resends are dispatched");

    // The bit outlasts the queue, and only a write of one to bit 9 clears it
    begin
      logic [15:0] earlier;
      logic [15:0] later;
      read_status(earlier);
      if (earlier[9] !== 1'b1) fail("STATUS.replay_high not held after the replay queue drained");
      note_check("STATUS.replay_high held after the replay queue drained");
      reg_write(REG_STATUS, ~STATUS_REPLAY_HIGH);
      read_status(later);
      if (later[9] !== 1'b1) fail("STATUS.replay_high cleared by a STATUS write with bit 9 at 0");
      if ((later ^ earlier) & ~STATUS_REPLAY_HIGH)
        fail($sformatf("STATUS read %h before and %h after a write of %h; its other bits are read-only", earlier, later,
                       ~STATUS_REPLAY_HIGH));
      reg_write(REG_STATUS, STATUS_REPLAY_HIGH);
      read_status(later);
      if (later[9] !== 1'b0) fail("STATUS.replay_high still set after a STATUS write with bit 9 at 1");
      if ((later ^ earlier) & ~STATUS_REPLAY_HIGH)
        fail($sformatf("STATUS read %h before and %h after a write of %h; its other bits are read-only", earlier, later,
                       STATUS_REPLAY_HIGH));
      reg_write(REG_STATUS, 16'hFFFF);
      read_status(later);
      if (later !== (earlier & ~STATUS_REPLAY_HIGH))
        fail($sformatf("STATUS read %h after a write of ffff, %h expected", later, earlier & ~STATUS_REPLAY_HIGH));
      note_check("STATUS writes: bit 9 at 1 clears replay_high, bit 9 at 0 and the other bits change nothing");
    end
    check_counters();
  endtask

  // MAIN
  initial begin
    longint budget_ns = 2_000_000;
    void'($value$plusargs("test=%s", test_name));
    debug = $test$plusargs("debug");
    void'($value$plusargs("seed=%d", seed));
    dice = new(seed);
    stim = new(dice);
    model = new(MIN_PASS);
    replay = new();
    for (int i = 0; i < 8; i++) holding[i] = 0;
    fork
      begin
        #(budget_ns * 1.0);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "replay": test_replay();
      "events": test_events();
      "ring": test_ring();
      "reset_core": test_resets(1, 0, 0);
      "reset_link": test_resets(0, 1, 0);
      "reset_ring": test_resets(0, 0, 1);
      "reset_all": test_resets(1, 1, 1);
      "saturate": test_saturate();
      "backtoback": test_backtoback();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  always @(posedge clk_core)
    if (errors > MAX_ERRORS) finish_run();

endmodule

// RESET PINS IN TEST MODE
// With test_mode high a reset pin drives its domain's registers directly, and the
// constraints drop the hold check on that path because the tester changes a pin
// only while the clocks of its domain are stopped. The bench sees only the ports,
// so the checker allows a change only in shift, after the port clocks have left
// the trees, and never within QUIET_NS of a rise of scan_clk, which drives every
// tree in shift. QUIET_NS is the longest bound that the constraints put on a
// reset pin, so a change that keeps that far from every edge settles between two
// edges.
module reset_pin_quiet #(
  parameter real QUIET_NS = 4.0    // bound on rst_ring_n, one clk_ring period
) (
  input logic rst_n_in,
  input logic test_mode,
  input logic scan_en,
  input logic scan_clk
);

  // The ring switch passes clk_ring up to 16 ns after scan_en rises, and no capture pulse comes within 11 clk_core cycles (7.8 ns) of its fall, so a pin may change from 16 ns + QUIET_NS after the rise until the fall.
  localparam real SHIFT_SETTLE_NS = 16.0 + QUIET_NS;

  realtime shift_start = 0.0;
  realtime shift_end = -1.0e9;
  realtime last_scan_rise = -1.0e9;
  realtime last_change = -1.0e9;
  realtime nearest_edge = 1.0e9;
  realtime shortest_settle = 1.0e9;
  int      changes = 0;

  // WINDOW
  // Raising test_mode with scan_en already high also closes the port-clock gates.
  always @(posedge scan_en or posedge test_mode)
    shift_start = $realtime;

  always @(negedge scan_en)
    shift_end = $realtime;

  // A pin that changes in the same step as the fall of scan_en still changed in
  // shift. The verdict waits 1 ps, so the fall has been seen whichever of the two
  // events the simulator runs first.
  task automatic judge_window(realtime at);
    #(0.001);
    in_shift: assert (shift_end == at || scan_en === 1'b1)
      else $error("%m: reset pin changed at %0.3f ns with scan_en low in test mode, where capture pulses reach its domain",
                  at);
    if (shift_end == at || scan_en === 1'b1) begin
      if (at - shift_start < shortest_settle) shortest_settle = at - shift_start;
      after_settle: assert (at - shift_start >= SHIFT_SETTLE_NS)
        else $error("%m: reset pin changed %0.3f ns after scan_en rose, before the port clocks had left the trees",
                    at - shift_start);
    end
  endtask

  // SCAN CLOCK EDGES
  always @(posedge scan_clk) begin
    if (test_mode === 1'b1) begin
      if ($realtime - last_change < nearest_edge) nearest_edge = $realtime - last_change;
      quiet_before_edge: assert ($realtime - last_change >= QUIET_NS)
        else $error("%m: reset pin changed %0.3f ns before a rise of scan_clk in test mode",
                    $realtime - last_change);
    end
    last_scan_rise = $realtime;
  end

  // PIN CHANGES
  // A value set at time zero is the power-up state, not a change.
  always @(rst_n_in) begin
    if (test_mode === 1'b1 && $realtime > 0) begin
      changes++;
      last_change = $realtime;
      if ($realtime - last_scan_rise < nearest_edge) nearest_edge = $realtime - last_scan_rise;
      quiet_after_edge: assert ($realtime - last_scan_rise >= QUIET_NS)
        else $error("%m: reset pin changed %0.3f ns after a rise of scan_clk in test mode",
                    $realtime - last_scan_rise);
      fork
        judge_window($realtime);
      join_none
    end
  end

  // SUMMARY
  function automatic string settle_text();
    if (shortest_settle < 1.0e6) return $sformatf("the earliest %0.3f ns after scan_en rose", shortest_settle);
    return "none in shift";
  endfunction

  function automatic string edge_text();
    if (nearest_edge < 1.0e6) return $sformatf("nearest rise of scan_clk %0.3f ns away", nearest_edge);
    return "no rise of scan_clk in test mode";
  endfunction

  final
    if (changes > 0)
      $display("RESET PIN %m: %0d changes in test mode, %s, %s", changes, settle_text(), edge_text());
    else
      $display("RESET PIN %m: no change in test mode");

endmodule
