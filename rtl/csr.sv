// Configuration and status registers with the route table access engine.
module csr #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  input  logic              req_toggle,
  input  logic              req_write,
  input  logic [6:0]        req_addr,
  input  logic [15:0]       req_data,
  input  logic              ring_reset,
  output logic              ack_toggle,
  output logic              resp_done,
  output logic [15:0]       resp_data,

  output logic              enable,
  input  logic              health_ready,
  input  logic [2:0]        pending_count,
  input  logic              link_up,

  output logic              table_req,
  output logic              table_write,
  output logic              table_upper,
  output logic [9:0]        table_dest,
  output logic [127:0]      table_data,
  input  logic              table_grant,
  input  logic              write_done,
  input  logic              read_valid,
  input  logic [127:0]      read_data,

  input  logic [LANES-1:0]  drop_new,
  input  logic [LANES-1:0]  drop_resend,
  input  logic              nak_accepted,
  input  logic              event_retired,
  input  logic              queue_high
);

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_ROUTE_DEST = 7'h02;
  localparam logic [6:0] ADDR_ROUTE_CMD = 7'h03;
  localparam logic [6:0] ADDR_ID = 7'h04;
  localparam logic [6:0] ADDR_DROP_NEW = 7'h10;
  localparam logic [6:0] ADDR_DROP_RESEND = 7'h11;
  localparam logic [6:0] ADDR_NAKS = 7'h12;
  localparam logic [6:0] ADDR_EVENTS = 7'h13;
  // Bits 7:4 of ID carry the register map's revision.
  localparam logic [3:0] MAP_REVISION = 4'd1;
  localparam logic [15:0] ID_VALUE = 16'hB700 + {8'd0, MAP_REVISION, 4'd0} + 16'(LANES);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    EXEC       = 3'd1,
    TABLE_REQ  = 3'd2,
    TABLE_WAIT = 3'd3,
    FINISH     = 3'd4
  } access_state_e;

  access_state_e state;

  logic [1:0]   ring_sync;
  logic         req_sync;
  logic         ring_reset_sync;
  logic         pending;
  logic         start;

  logic         cmd_toggle;
  logic         cmd_write;
  logic [6:0]   cmd_addr;
  logic [15:0]  cmd_data;
  logic         cmd_clk;
  logic         table_start;
  logic [15:0]  read_value;
  logic [15:0]  result;
  logic         result_clk;
  logic         acknowledge;
  logic         withdrawn;
  logic         ack_toggle_next;
  logic         table_written;
  logic         performed;
  logic         answer_clk;
  logic         read_load;

  logic         dest_write;
  logic         dest_clk;
  logic [7:0]   data_write;
  logic [7:0]   data_clk;
  logic [15:0]  route_data [8];
  logic         busy;

  logic [LANES-1:0] drop_new_q;
  logic [LANES-1:0] drop_resend_q;
  logic         nak_q;
  logic         retired_q;
  logic [2:0]   drop_new_count;
  logic [2:0]   drop_resend_count;
  logic [15:0]  drop_new_total;
  logic [15:0]  drop_resend_total;
  logic [15:0]  nak_total;
  logic [15:0]  event_total;
  logic         drop_new_clk;
  logic         drop_resend_clk;
  logic         nak_clk;
  logic         event_clk;
  logic         replay_high;
  logic         status_clear;

  // CROSSINGS
  // The ring side changes its toggle and its reset flag at least one ring
  // cycle apart, so every sample of the pair is a state that the ring side
  // held.
  sync_2ff #(.WIDTH(2)) u_sync_ring (
    .clk(clk),
    .d  ({req_toggle, ring_reset}),
    .q  (ring_sync)
  );

  assign req_sync = ring_sync[1];
  assign ring_reset_sync = ring_sync[0];

  // HANDSHAKE
  // Through either reset the acknowledge copies the request toggle. A core
  // reset thereby answers an open access at once, and after a ring reset
  // both toggles stand at 0 before the flag falls. Neither reset can leave
  // the toggles unequal, so no reset starts an access.
  assign pending = (req_sync != ack_toggle) && !ring_reset_sync;
  assign start = (state == IDLE) && pending && !rst;

  // An access that sees a ring reset is withdrawn and finishes without an
  // acknowledge. The toggle alone cannot show this, since a request taken
  // after the ring reset can bring it back to the access's own value.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      withdrawn <= 1'b0;
    end else if (ring_reset_sync) begin
      withdrawn <= 1'b1;
    end
  end

  assign acknowledge = (state == FINISH) && !ring_reset_sync && !withdrawn;

  always_comb begin
    ack_toggle_next = ack_toggle;
    if (rst || ring_reset_sync) begin
      ack_toggle_next = req_sync;
    end else if (acknowledge) begin
      ack_toggle_next = cmd_toggle;
    end
  end

  always_ff @(posedge clk) begin
    ack_toggle <= ack_toggle_next;
  end

  // Request fields are stable on the ring side while its toggle crosses.
  clock_gate u_gate_cmd (
    .clk      (clk),
    .enable   (start),
    .test_en  (test_en),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_toggle <= req_sync;
    cmd_write <= req_write;
    cmd_addr <= req_addr;
    cmd_data <= req_data;
  end

  // ACCESS STATE
  assign table_start = cmd_write && (cmd_addr == ADDR_ROUTE_CMD) && (cmd_data[1:0] != 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:       if (start) state <= EXEC;
        EXEC:       state <= table_start ? TABLE_REQ : FINISH;
        TABLE_REQ:  if (table_grant) state <= TABLE_WAIT;
        TABLE_WAIT: if (table_write ? write_done : read_valid) state <= FINISH;
        default:    state <= IDLE;
      endcase
    end
  end

  assign busy = (state == TABLE_REQ) || (state == TABLE_WAIT);

  // A route write reaches the tables at the second edge after its grant, so
  // from the second cycle of TABLE_WAIT on a core reset can no longer stop
  // it. Every other access is performed once it reaches FINISH.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_written <= 1'b0;
    end else begin
      table_written <= (state == TABLE_WAIT);
    end
  end

  assign performed = (state == FINISH) || ((state == TABLE_WAIT) && table_write && table_written);

  // TABLE ACCESS
  // A command with both bits set performs the write only.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_req <= 1'b0;
      table_write <= 1'b0;
    end else if (state == EXEC) begin
      table_req <= table_start;
      table_write <= cmd_data[0];
    end else if (table_grant) begin
      table_req <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if ((state == EXEC) && cmd_write && (cmd_addr == ADDR_CTRL)) begin
      enable <= cmd_data[0];
    end
  end

  assign dest_write = (state == EXEC) && cmd_write && (cmd_addr == ADDR_ROUTE_DEST);

  clock_gate u_gate_dest (
    .clk      (clk),
    .enable   (dest_write | rst),
    .test_en  (test_en),
    .gated_clk(dest_clk)
  );

  always_ff @(posedge dest_clk) begin
    if (rst) begin
      table_upper <= 1'b0;
      table_dest <= '0;
    end else begin
      table_upper <= cmd_data[15];
      table_dest <= cmd_data[9:0];
    end
  end

  // HOLDING REGISTER
  assign read_load = (state == TABLE_WAIT) && !table_write && read_valid;

  for (genvar i = 0; i < 8; i++) begin : gen_data
    assign data_write[i] = (state == EXEC) && cmd_write && (cmd_addr == 7'h08 + 7'(i));

    clock_gate u_gate_data (
      .clk      (clk),
      .enable   (data_write[i] | read_load | rst),
      .test_en  (test_en),
      .gated_clk(data_clk[i])
    );

    logic [15:0] word;

    always_ff @(posedge data_clk[i]) begin
      if (rst) begin
        word <= '0;
      end else if (data_write[i]) begin
        word <= cmd_data;
      end else begin
        word <= read_data[16 * i +: 16];
      end
    end

    assign route_data[i] = word;
    assign table_data[16 * i +: 16] = word;
  end

  // COUNTERS
  // Drop pulses come from the far lanes and are registered before the adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_new_q <= '0;
      drop_resend_q <= '0;
      nak_q <= 1'b0;
      retired_q <= 1'b0;
    end else begin
      drop_new_q <= drop_new;
      drop_resend_q <= drop_resend;
      nak_q <= nak_accepted;
      retired_q <= event_retired;
    end
  end

  always_comb begin
    drop_new_count = '0;
    drop_resend_count = '0;
    for (int i = 0; i < LANES; i++) begin
      drop_new_count = drop_new_count + 3'(drop_new_q[i]);
      drop_resend_count = drop_resend_count + 3'(drop_resend_q[i]);
    end
  end

  clock_gate u_gate_drop_new (
    .clk      (clk),
    .enable   ((|drop_new_q) | rst),
    .test_en  (test_en),
    .gated_clk(drop_new_clk)
  );

  clock_gate u_gate_drop_resend (
    .clk      (clk),
    .enable   ((|drop_resend_q) | rst),
    .test_en  (test_en),
    .gated_clk(drop_resend_clk)
  );

  clock_gate u_gate_nak (
    .clk      (clk),
    .enable   (nak_q | rst),
    .test_en  (test_en),
    .gated_clk(nak_clk)
  );

  clock_gate u_gate_event (
    .clk      (clk),
    .enable   (retired_q | rst),
    .test_en  (test_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge drop_new_clk) begin
    if (rst) begin
      drop_new_total <= '0;
    end else begin
      drop_new_total <= drop_new_total + 16'(drop_new_count);
    end
  end

  always_ff @(posedge drop_resend_clk) begin
    if (rst) begin
      drop_resend_total <= '0;
    end else begin
      drop_resend_total <= drop_resend_total + 16'(drop_resend_count);
    end
  end

  always_ff @(posedge nak_clk) begin
    if (rst) begin
      nak_total <= '0;
    end else begin
      nak_total <= nak_total + 16'd1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      event_total <= '0;
    end else begin
      event_total <= event_total + 16'd1;
    end
  end

  // REPLAY HIGH-WATER FLAG
  // Sticky STATUS bit 9: set in the cycle after any cycle with the replay
  // queue high, cleared by a STATUS write with bit 9 at 1. A set and a
  // clear in one cycle leave it set.
  assign status_clear = (state == EXEC) && cmd_write && (cmd_addr == ADDR_STATUS) && cmd_data[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_high <= 1'b0;
    end else if (queue_high) begin
      replay_high <= 1'b1;
    end else if (status_clear) begin
      replay_high <= 1'b0;
    end
  end

`ifdef FORMAL
  // FLAG RULES
  // Proven by formal/replay_flag.sby. The bench cannot see the cycle in
  // which a ring access is performed, so these hold the set against a clear
  // in one cycle and the set in the cycle after a high queue.
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    if (past_valid) begin
      if ($past(rst)) begin
        flag_reset: assert (!replay_high);
      end else if ($past(queue_high)) begin
        flag_set: assert (replay_high);
      end else if ($past(status_clear)) begin
        flag_clear: assert (!replay_high);
      end else begin
        flag_held: assert (replay_high == $past(replay_high));
      end
      if ($past(state == EXEC && !cmd_write && cmd_addr == ADDR_STATUS)) begin
        flag_read: assert (result[9] == $past(replay_high));
      end
      if ($past(state == EXEC && !cmd_write && cmd_addr == ADDR_ID)) begin
        id_read: assert (result == 16'hB710 + 16'(LANES));
      end
    end
  end
`endif

  // READ DATA
  always_comb begin
    read_value = '0;
    case (cmd_addr)
      ADDR_CTRL:        read_value = {15'd0, enable};
      ADDR_STATUS:      read_value = {6'd0, replay_high, link_up, 1'b0, pending_count, 2'd0, busy, health_ready};
      ADDR_ROUTE_DEST:  read_value = {table_upper, 5'd0, table_dest};
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_DROP_NEW:    read_value = drop_new_total;
      ADDR_DROP_RESEND: read_value = drop_resend_total;
      ADDR_NAKS:        read_value = nak_total;
      ADDR_EVENTS:      read_value = event_total;
      default: begin
        if (cmd_addr[6:3] == 4'b0001) begin
          read_value = route_data[cmd_addr[2:0]];
        end
      end
    endcase
  end

  // RESPONSE
  // The result is taken in EXEC. Writes, route commands included, answer
  // with data 0.
  clock_gate u_gate_result (
    .clk      (clk),
    .enable   (state == EXEC),
    .test_en  (test_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= cmd_write ? 16'd0 : read_value;
  end

  // The response fields change only at an edge that changes the acknowledge
  // toggle, so the ring side reads them stable once its synchronized toggle
  // arrives. A core reset therefore leaves an acknowledged answer in place
  // until the ring side has taken it. An access still open at the reset is
  // answered at once, with done at 1 only if it has been performed.
  clock_gate u_gate_answer (
    .clk      (clk),
    .enable   (ack_toggle_next != ack_toggle),
    .test_en  (test_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    resp_done <= performed;
    resp_data <= performed ? result : '0;
  end

endmodule
