// Issues FIFO beats, resends, scan reads and table operations into the lane input registers.
module dispatch
  import buteo_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 fifo_valid,
  input  logic [BEAT_W-1:0]    fifo_data,
  input  logic [SLOTS-1:0]     fifo_draining,    // drain bit of each L0 slot's flow, looked up a cycle ahead
  output logic                 fifo_take,
  input  logic                 link_up,          // FIFO core side running, low through a flush

  input  logic                 enable,
  input  logic                 health_ready,     // health clear after reset finished

  input  logic                 scan_req,
  input  logic [DEST_W-1:0]    scan_dest,
  output logic                 scan_grant,
  input  logic                 scan_quiet,

  input  logic                 table_req,
  input  logic                 table_write,
  input  logic                 table_upper,
  input  logic [DEST_W-1:0]    table_dest,
  input  logic [SLOT_W-1:0]    table_data,
  output logic                 table_grant,

  input  logic                 rs_valid,
  input  logic [SLOT_W-1:0]    rs_head,
  output logic                 rs_take,
  input  logic                 nak_pin_valid,    // NAK in the replay pin register, not yet in the drain bits
  input  logic [FLOW_W-1:0]    nak_pin_flow,
  input  logic [255:0]         draining_kept,    // drain bits of every flow for the carry, NAK pin aside
  input  logic                 queue_high,

  input  logic                 credit_ok,
  output logic                 beat_issue,       // this cycle takes one egress credit
  output logic [5:0]           issue_count,

  output lane_op_t [LANES-1:0] lane_op
);

  localparam int AGE_LIMIT = 16;
  localparam int WRITE_SETTLE = 6;
  localparam int SCAN_SETTLE = 2;

  // SLOT FIELDS
  // The drain bits from the FIFO were looked up before the NAK of the last cycle reached
  // them, so that NAK is kept here and compared like the one in the pin register.
  logic [SLOTS-1:0][SLOT_W-1:0] slot_data;
  logic [SLOTS-1:0]             slot_head;
  logic [SLOTS-1:0]             slot_drain;
  logic                         last_nak_valid;
  logic [FLOW_W-1:0]            last_nak_flow;

  assign slot_data = fifo_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_nak_valid <= 1'b0;
    end else begin
      last_nak_valid <= nak_pin_valid;
    end
    last_nak_flow <= nak_pin_flow;
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_head[k] = slot_data[k][HEAD_BIT];
      slot_drain[k] = fifo_draining[k];
      if (nak_pin_valid && nak_pin_flow == slot_data[k][FLOW_LSB +: FLOW_W]) begin
        slot_drain[k] = 1'b1;
      end
      if (last_nak_valid && last_nak_flow == slot_data[k][FLOW_LSB +: FLOW_W]) begin
        slot_drain[k] = 1'b1;
      end
    end
  end

  // BEAT HALVES
  logic             phase;      // upper half of a beat is next, at two lanes
  logic             low_heads;
  logic             high_heads;
  logic             upper_half;
  logic             last_half;

  always_comb begin
    low_heads = 1'b0;
    high_heads = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (k < LANES) begin
        low_heads = low_heads | slot_head[k];
      end else begin
        high_heads = high_heads | slot_head[k];
      end
    end
  end

  // A lower half without heads is skipped in the same cycle.
  assign upper_half = LANES < SLOTS && (phase || !low_heads);
  assign last_half = LANES == SLOTS || upper_half || !high_heads;

  // LANE SLOTS
  // Four lanes take L0 whole and two lanes take it by halves. Three lanes take a window of
  // the slot stream, which is built with the carry further down.
  logic [LANES-1:0]             lane_head;
  logic [LANES-1:0]             lane_drain;
  logic [LANES-1:0][SLOT_W-1:0] lane_slot;
  logic                         slots_valid;    // slots wait in L0 or the carry
  logic                         slots_empty;    // no head among them

  if (LANES != 3) begin : g_beat
    assign slots_valid = fifo_valid;
    assign slots_empty = !low_heads && !high_heads;

    for (genvar i = 0; i < LANES; i++) begin : g_lane_slot
      if (i + LANES < SLOTS) begin : g_pair
        assign lane_head[i] = upper_half ? slot_head[i + LANES] : slot_head[i];
        assign lane_drain[i] = upper_half ? slot_drain[i + LANES] : slot_drain[i];
        assign lane_slot[i] = upper_half ? slot_data[i + LANES] : slot_data[i];
      end else begin : g_single
        assign lane_head[i] = !upper_half && slot_head[i];
        assign lane_drain[i] = slot_drain[i];
        assign lane_slot[i] = slot_data[i];
      end
    end
  end

  // DECISION
  logic             beat_open;
  logic             beat_want;
  logic             beat_ready;
  logic             beat_blocked;
  logic             beat_go;
  logic             empty_take;
  logic             hold;
  logic             write_ok;
  logic             table_ready;
  logic             table_go;
  logic             resend_ready;
  logic             resend_go;
  logic             scan_ok;
  logic             scan_ready;
  logic             scan_go;
  logic [3:0]       resend_age;
  logic [3:0]       scan_age;
  logic [3:0]       table_age;
  logic [2:0]       write_settle;
  logic [1:0]       scan_settle;

  // Work that has waited 15 cycles holds the beat back, so it is placed by its 16th cycle of waiting.
  assign hold = resend_age == 4'(AGE_LIMIT - 1) || scan_age == 4'(AGE_LIMIT - 1) || table_age == 4'(AGE_LIMIT - 1);

  // Heads and resends wait for the health clear after a core reset, so that no
  // lookup reads a health bit from before the reset.
  assign beat_open = slots_valid && enable && health_ready && !queue_high;
  assign beat_want = beat_open && |lane_head;
  assign beat_blocked = |(lane_head & lane_drain);
  assign empty_take = beat_open && slots_empty;

  // A route write waits for a quiet scanner, and scans wait for the write's health bits.
  assign write_ok = !table_write || (scan_quiet && scan_settle == '0);
  assign table_ready = table_req && write_ok;
  assign table_go = table_ready && (hold || !beat_want);

  assign beat_ready = beat_want && credit_ok && !hold && !table_go;
  assign beat_go = beat_ready && !beat_blocked;

  assign resend_ready = rs_valid && credit_ok && health_ready;
  assign scan_ok = write_settle == '0 && !(table_req && table_write);
  assign scan_ready = scan_req && scan_ok;

  // FILL PLANS
  // The drain check of the L0 heads settles last, so the idle lanes are filled for both
  // outcomes (plan 1: the beat goes) and beat_go picks one plan at the end.
  logic [1:0]            plan_resend;
  logic [1:0]            plan_scan;
  logic [1:0][LANES-1:0] plan_resend_lane;
  logic [1:0][LANES-1:0] plan_scan_lane;

  always_comb begin
    logic [LANES-1:0] lookup;
    logic [LANES-1:0] idle;
    logic [LANES-1:0] scan_mask;

    for (int g = 0; g < 2; g++) begin
      lookup = g == 1 ? lane_head : '0;
      idle = table_go ? '0 : ~lookup;

      plan_resend_lane[g] = '0;
      for (int i = LANES - 1; i >= 0; i--) begin
        if (idle[i]) begin
          plan_resend_lane[g] = '0;
          plan_resend_lane[g][i] = 1'b1;
        end
      end
      plan_resend[g] = resend_ready && |idle;

      scan_mask = plan_resend[g] ? idle & ~plan_resend_lane[g] : idle;
      plan_scan_lane[g] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (scan_mask[i]) begin
          plan_scan_lane[g] = '0;
          plan_scan_lane[g][i] = 1'b1;
        end
      end
      plan_scan[g] = scan_ready && |scan_mask;
    end
  end

  assign resend_go = beat_go ? plan_resend[1] : plan_resend[0];
  assign scan_go = beat_go ? plan_scan[1] : plan_scan[0];

  assign table_grant = table_go;
  assign rs_take = resend_go;
  assign scan_grant = scan_go;
  assign beat_issue = beat_go || resend_go;

  if (LANES != 3) begin : g_beat_take
    assign fifo_take = empty_take || (beat_go && last_half);
  end

  // PHASE AND ISSUE COUNT
  // A link flush empties L0 without a take, so the half-beat state is cleared whenever
  // L0 is empty. Otherwise the next beat would start from its upper half.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      issue_count <= '0;
    end else begin
      if (!fifo_valid) begin
        phase <= 1'b0;
      end else if (beat_go) begin
        phase <= !last_half;
      end
      if (beat_issue) begin
        issue_count <= issue_count + 6'd1;
      end
    end
  end

  // STREAM AT THREE LANES
  // Three lanes take the slots of successive beats, empty ones included, as one stream in
  // windows of three with the oldest slot in lane 0. The one or two slots of a beat that
  // are left when L0 is taken wait in the carry and lead the next window. A window without
  // a head moves the stream on in its own cycle and takes no credit.
  if (LANES == 3) begin : g_stream
    logic [1:0]             carry_count;   // carried slots, the oldest in carry 0
    logic                   offset;        // the window starts at slot 1 of L0
    logic [1:0][SLOT_W-1:0] carry_data;
    logic [1:0][SLOT_W-1:0] carry_next;
    logic [1:0]             carry_head;
    logic [1:0]             carry_kept;    // drain bits looked up a cycle ahead
    logic [1:0]             carry_drain;
    logic [1:0]             carry_load;
    logic [1:0]             carry_clk;
    logic [1:0]             hold_kept;
    logic [SLOTS-1:2]       beat_kept;
    logic [SLOTS-1:0]       beat_head;
    logic                   stream_step;

    // Carried slots
    always_comb begin
      for (int j = 0; j < 2; j++) begin
        carry_head[j] = carry_data[j][HEAD_BIT];
        carry_drain[j] = carry_kept[j];
        if (nak_pin_valid && nak_pin_flow == carry_data[j][FLOW_LSB +: FLOW_W]) begin
          carry_drain[j] = 1'b1;
        end
        if (last_nak_valid && last_nak_flow == carry_data[j][FLOW_LSB +: FLOW_W]) begin
          carry_drain[j] = 1'b1;
        end
      end
    end

    // Window
    assign beat_head = fifo_valid ? slot_head : '0;

    always_comb begin
      case ({carry_count, offset})
        {2'd1, 1'b0}: begin
          lane_head = {beat_head[1], beat_head[0], carry_head[0]};
          lane_drain = {slot_drain[1], slot_drain[0], carry_drain[0]};
          lane_slot = {slot_data[1], slot_data[0], carry_data[0]};
        end
        {2'd2, 1'b0}: begin
          lane_head = {beat_head[0], carry_head[1], carry_head[0]};
          lane_drain = {slot_drain[0], carry_drain[1], carry_drain[0]};
          lane_slot = {slot_data[0], carry_data[1], carry_data[0]};
        end
        {2'd0, 1'b1}: begin
          lane_head = {beat_head[3], beat_head[2], beat_head[1]};
          lane_drain = {slot_drain[3], slot_drain[2], slot_drain[1]};
          lane_slot = {slot_data[3], slot_data[2], slot_data[1]};
        end
        default: begin
          lane_head = {beat_head[2], beat_head[1], beat_head[0]};
          lane_drain = {slot_drain[2], slot_drain[1], slot_drain[0]};
          lane_slot = {slot_data[2], slot_data[1], slot_data[0]};
        end
      endcase
    end

    assign slots_valid = fifo_valid || carry_count != 2'd0;
    assign slots_empty = !(|lane_head);

    // Steps and loads
    // Every window takes L0 but the one that leads with two carried slots, which leaves
    // slots 1 to 3 for the next.
    assign stream_step = beat_go || empty_take;
    assign fifo_take = stream_step && fifo_valid && carry_count != 2'd2;
    assign carry_load[0] = stream_step && fifo_valid && !offset && carry_count != 2'd2;
    assign carry_load[1] = stream_step && fifo_valid && carry_count == 2'd1;

    assign carry_next[0] = carry_count == 2'd0 ? slot_data[3] : slot_data[2];
    assign carry_next[1] = slot_data[3];

    for (genvar j = 0; j < 2; j++) begin : g_carry
      logic [SLOT_W-1:0] data_q;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (carry_load[j]),
        .test_en  (test_en),
        .gated_clk(carry_clk[j])
      );

      always_ff @(posedge carry_clk[j]) begin
        data_q <= carry_next[j];
      end

      assign carry_data[j] = data_q;
    end

    // Carry drain bits
    // Carried slots need drain bits as current as those of L0, so their flows are looked
    // up each cycle for the next, and the NAK compares above are added. The slots that can
    // be loaded and the slots already carried are looked up alike and the load picks at
    // the end, which keeps the lookup off the decision path.
    always_comb begin
      for (int k = 2; k < SLOTS; k++) begin
        beat_kept[k] = drain_of(slot_data[k][FLOW_LSB +: FLOW_W], draining_kept);
      end
      for (int j = 0; j < 2; j++) begin
        hold_kept[j] = drain_of(carry_data[j][FLOW_LSB +: FLOW_W], draining_kept);
      end
    end

    // Stream state
    // A flush empties L0 without a take and loses the slots that were not issued, so the
    // carry is cleared while the FIFO's core side is not running. The offset is cleared
    // whenever L0 is empty, as the phase is.
    always_ff @(posedge clk) begin
      if (rst || !link_up) begin
        carry_count <= 2'd0;
        offset <= 1'b0;
        carry_kept <= '0;
      end else begin
        if (stream_step) begin
          carry_count <= (!fifo_valid || offset || carry_count == 2'd2) ? 2'd0 : carry_count + 2'd1;
          offset <= fifo_valid && carry_count == 2'd2;
        end else if (!fifo_valid) begin
          offset <= 1'b0;
        end
        carry_kept[0] <= carry_load[0] ? (carry_count == 2'd0 ? beat_kept[3] : beat_kept[2]) : hold_kept[0];
        carry_kept[1] <= carry_load[1] ? beat_kept[3] : hold_kept[1];
      end
    end
  end

  // AGE COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      resend_age <= '0;
      scan_age <= '0;
      table_age <= '0;
    end else begin
      if (resend_ready && !resend_go) begin
        resend_age <= resend_age == 4'(AGE_LIMIT - 1) ? resend_age : resend_age + 4'd1;
      end else begin
        resend_age <= '0;
      end
      if (scan_ready && !scan_go) begin
        scan_age <= scan_age == 4'(AGE_LIMIT - 1) ? scan_age : scan_age + 4'd1;
      end else begin
        scan_age <= '0;
      end
      if (table_ready && !table_go) begin
        table_age <= table_age == 4'(AGE_LIMIT - 1) ? table_age : table_age + 4'd1;
      end else begin
        table_age <= '0;
      end
    end
  end

  // SCAN AND WRITE INTERLOCK
  always_ff @(posedge clk) begin
    if (rst) begin
      write_settle <= '0;
      scan_settle <= '0;
    end else begin
      if (table_go && table_write) begin
        write_settle <= 3'(WRITE_SETTLE);
      end else if (write_settle != '0) begin
        write_settle <= write_settle - 3'd1;
      end
      if (scan_go) begin
        scan_settle <= 2'(SCAN_SETTLE);
      end else if (scan_settle != '0) begin
        scan_settle <= scan_settle - 2'd1;
      end
    end
  end

  // LANE INPUT REGISTERS
  lane_op_t [1:0][LANES-1:0] plan_op;
  logic [1:0][LANES-1:0]     plan_load;
  lane_op_t [LANES-1:0]      op_next;
  logic [LANES-1:0]          op_load;
  logic [LANES-1:0]          op_clk;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < LANES; i++) begin
        plan_op[g][i].op = OP_NONE;
        plan_op[g][i].upper = 1'b0;
        plan_op[g][i].dest = scan_dest;
        plan_op[g][i].data = rs_head;
        if (table_go) begin
          plan_op[g][i].op = table_write ? OP_WRITE : OP_READ;
          plan_op[g][i].upper = table_upper;
          plan_op[g][i].dest = table_dest;
          plan_op[g][i].data = table_data;
        end else if (g == 1 && lane_head[i]) begin
          plan_op[g][i].op = OP_LOOKUP;
          plan_op[g][i].dest = lane_slot[i][DEST_LSB +: DEST_W];
          plan_op[g][i].data = lane_slot[i];
        end else if (plan_resend[g] && plan_resend_lane[g][i]) begin
          plan_op[g][i].op = OP_RESEND;
          plan_op[g][i].dest = rs_head[DEST_LSB +: DEST_W];
        end else if (plan_scan[g] && plan_scan_lane[g][i]) begin
          plan_op[g][i].op = OP_SCAN;
        end
        plan_load[g][i] = plan_op[g][i].op != OP_NONE;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      op_next[i] = beat_go ? plan_op[1][i] : plan_op[0][i];
      op_load[i] = beat_go ? plan_load[1][i] : plan_load[0][i];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane_op
    op_e               op_q;
    logic              upper_q;
    logic [DEST_W-1:0] dest_q;
    logic [SLOT_W-1:0] data_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (op_load[i]),
      .test_en  (test_en),
      .gated_clk(op_clk[i])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        op_q <= OP_NONE;
      end else begin
        op_q <= op_next[i].op;
      end
    end

    always_ff @(posedge op_clk[i]) begin
      upper_q <= op_next[i].upper;
      dest_q <= op_next[i].dest;
      data_q <= op_next[i].data;
    end

    assign lane_op[i] = {op_q, upper_q, dest_q, data_q};
  end

  // CHECKS
  // The checks start after the first reset, because flops power up at random.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  function automatic logic [LANES-1:0] lanes_with(input lane_op_t [LANES-1:0] ops, input op_e op);
    for (int i = 0; i < LANES; i++) begin
      lanes_with[i] = ops[i].op == op;
    end
  endfunction

  // Scan and write interlock
  settle_not_quiet: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    scan_settle == '0 || !scan_quiet)
    else $error("dispatch: scan settle running with a quiet scanner");

  write_when_quiet: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !(table_go && table_write) || scan_quiet)
    else $error("dispatch: route write granted with scan reads in flight");

  scan_write_apart: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !(scan_go && table_go && table_write))
    else $error("dispatch: scan and route write granted together");

  write_settle_range: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    write_settle <= 3'(WRITE_SETTLE))
    else $error("dispatch: write settle above %0d", WRITE_SETTLE);

  // Scans are held for exactly the six cycles after a route write grant.
  write_settle_six: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) || $past(rst, 5) || $past(rst, 6) ||
      (write_settle != '0) == ($past(table_go && table_write, 1) || $past(table_go && table_write, 2)
        || $past(table_go && table_write, 3) || $past(table_go && table_write, 4)
        || $past(table_go && table_write, 5) || $past(table_go && table_write, 6)))
    else $error("dispatch: scans not held for exactly six cycles after a route write");

  // Beat halves
  phase_cleared_without_beat: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    $past(fifo_valid) || !phase)
    else $error("dispatch: upper half pending after L0 was empty");

  // Stream at three lanes
  if (LANES == 3) begin : g_stream_checks
    carry_within_two: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
      g_stream.carry_count <= 2'd2)
      else $error("dispatch: more than two carried slots");

    offset_without_carry: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
      !g_stream.offset || g_stream.carry_count == 2'd0)
      else $error("dispatch: L0 offset with carried slots");

    offset_cleared_without_beat: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
      $past(fifo_valid) || !g_stream.offset)
      else $error("dispatch: L0 offset kept after L0 was empty");

    carry_cleared_by_flush: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
      $past(link_up) || (g_stream.carry_count == 2'd0 && !g_stream.offset))
      else $error("dispatch: carried slots kept through a FIFO flush");

    carry_two_issued: cover property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
      g_stream.carry_count == 2'd2 && beat_go && fifo_valid);

    carry_issued_alone: cover property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
      g_stream.carry_count != 2'd0 && beat_go && !fifo_valid);

    carry_released: cover property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
      $past(g_stream.carry_count != 2'd0 && g_stream.carry_head[0] && g_stream.carry_drain[0] && !beat_go && !rst)
        && g_stream.carry_count != 2'd0 && beat_go);
  end

  // Lane input registers
  scan_one_lane: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    $countones(lanes_with(lane_op, OP_SCAN)) == (($past(scan_go) && !$past(rst)) ? 1 : 0))
    else $error("dispatch: scan ops differ from the scan grant");

  // Each lane holds its own copy of the route table, so a route write goes to all of them.
  write_all_lanes: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    lanes_with(lane_op, OP_WRITE) == (($past(table_go && table_write) && !$past(rst)) ? '1 : '0))
    else $error("dispatch: write ops differ from the route write grant");

  // Age counters
  // The table age reads 15 exactly after 15 cycles of waiting in a row.
  table_age_sixteenth: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    (table_age == 4'(AGE_LIMIT - 1)) == (
      $past(table_ready && !table_go && !rst, 1) && $past(table_ready && !table_go && !rst, 2)
      && $past(table_ready && !table_go && !rst, 3) && $past(table_ready && !table_go && !rst, 4)
      && $past(table_ready && !table_go && !rst, 5) && $past(table_ready && !table_go && !rst, 6)
      && $past(table_ready && !table_go && !rst, 7) && $past(table_ready && !table_go && !rst, 8)
      && $past(table_ready && !table_go && !rst, 9) && $past(table_ready && !table_go && !rst, 10)
      && $past(table_ready && !table_go && !rst, 11) && $past(table_ready && !table_go && !rst, 12)
      && $past(table_ready && !table_go && !rst, 13) && $past(table_ready && !table_go && !rst, 14)
      && $past(table_ready && !table_go && !rst, 15)))
    else $error("dispatch: table age at 15 not on the sixteenth cycle of waiting");

  table_age_granted: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    table_age != 4'(AGE_LIMIT - 1) || !(table_ready && !table_go))
    else $error("dispatch: table operation waits with its age at 15");

  // A resend or scan can still wait at 15 when a route table operation takes the cycle
  // in which its age holds the beats back, so these are covered and not asserted.
  resend_age_held: cover property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    resend_age == 4'(AGE_LIMIT - 1) && resend_ready && !resend_go);

  scan_age_held: cover property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    scan_age == 4'(AGE_LIMIT - 1) && scan_ready && !scan_go);

endmodule
