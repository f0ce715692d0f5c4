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
  output logic                 fifo_take,

  input  logic                 enable,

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
  input  logic [255:0]         draining,
  input  logic                 nak_pin_valid,    // NAK in the replay pin register, not yet in draining
  input  logic [FLOW_W-1:0]    nak_pin_flow,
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
  logic [SLOTS-1:0][SLOT_W-1:0] slot_data;
  logic [SLOTS-1:0]             slot_head;
  logic [SLOTS-1:0]             slot_drain;

  assign slot_data = fifo_data;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_head[k] = slot_data[k][HEAD_BIT];
      slot_drain[k] = draining[slot_data[k][FLOW_LSB +: FLOW_W]];
      if (nak_pin_valid && nak_pin_flow == slot_data[k][FLOW_LSB +: FLOW_W]) begin
        slot_drain[k] = 1'b1;
      end
    end
  end

  // BEAT HALVES
  logic             phase;      // upper half of a beat is next, fewer lanes than slots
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
  logic [LANES-1:0]             lane_head;
  logic [LANES-1:0]             lane_drain;
  logic [LANES-1:0][SLOT_W-1:0] lane_slot;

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

  // DECISION
  logic             beat_open;
  logic             beat_want;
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
  logic [LANES-1:0] lookup_mask;
  logic [LANES-1:0] idle_mask;
  logic [LANES-1:0] scan_mask;
  logic [LANES-1:0] resend_lane;
  logic [LANES-1:0] scan_lane;
  logic [3:0]       resend_age;
  logic [3:0]       scan_age;
  logic [3:0]       table_age;
  logic [2:0]       write_settle;
  logic [1:0]       scan_settle;

  // Work that has waited 15 cycles holds the beat back, so it is placed by its 16th cycle of waiting.
  assign hold = resend_age == 4'(AGE_LIMIT - 1) || scan_age == 4'(AGE_LIMIT - 1) || table_age == 4'(AGE_LIMIT - 1);

  assign beat_open = fifo_valid && enable && !queue_high;
  assign beat_want = beat_open && |lane_head;
  assign beat_blocked = |(lane_head & lane_drain);
  assign empty_take = beat_open && !low_heads && !high_heads;

  // A route write waits for a quiet scanner, and scans wait for the write's health bits.
  assign write_ok = !table_write || (scan_quiet && scan_settle == '0);
  assign table_ready = table_req && write_ok;
  assign table_go = table_ready && (hold || !beat_want);

  assign beat_go = beat_want && credit_ok && !beat_blocked && !hold && !table_go;

  assign lookup_mask = beat_go ? lane_head : '0;
  assign idle_mask = table_go ? '0 : ~lookup_mask;

  always_comb begin
    resend_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (idle_mask[i]) begin
        resend_lane = '0;
        resend_lane[i] = 1'b1;
      end
    end
  end

  assign resend_ready = rs_valid && credit_ok;
  assign resend_go = resend_ready && |idle_mask;

  assign scan_mask = resend_go ? idle_mask & ~resend_lane : idle_mask;

  always_comb begin
    scan_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (scan_mask[i]) begin
        scan_lane = '0;
        scan_lane[i] = 1'b1;
      end
    end
  end

  assign scan_ok = write_settle == '0 && !(table_req && table_write);
  assign scan_ready = scan_req && scan_ok;
  assign scan_go = scan_ready && |scan_mask;

  assign fifo_take = empty_take || (beat_go && last_half);
  assign table_grant = table_go;
  assign rs_take = resend_go;
  assign scan_grant = scan_go;
  assign beat_issue = beat_go || resend_go;

  // PHASE AND ISSUE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      issue_count <= '0;
    end else begin
      if (beat_go) begin
        phase <= !last_half;
      end
      if (beat_issue) begin
        issue_count <= issue_count + 6'd1;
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
  lane_op_t [LANES-1:0] op_next;
  logic [LANES-1:0]     op_load;
  logic [LANES-1:0]     op_clk;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      op_next[i].op = OP_NONE;
      op_next[i].upper = 1'b0;
      op_next[i].dest = scan_dest;
      op_next[i].data = rs_head;
      if (table_go) begin
        op_next[i].op = table_write ? OP_WRITE : OP_READ;
        op_next[i].upper = table_upper;
        op_next[i].dest = table_dest;
        op_next[i].data = table_data;
      end else if (lookup_mask[i]) begin
        op_next[i].op = OP_LOOKUP;
        op_next[i].dest = lane_slot[i][DEST_LSB +: DEST_W];
        op_next[i].data = lane_slot[i];
      end else if (resend_go && resend_lane[i]) begin
        op_next[i].op = OP_RESEND;
        op_next[i].dest = rs_head[DEST_LSB +: DEST_W];
      end else if (scan_go && scan_lane[i]) begin
        op_next[i].op = OP_SCAN;
      end
      op_load[i] = op_next[i].op != OP_NONE;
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

endmodule
