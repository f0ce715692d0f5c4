// Takes NAKed heads into the replay queue and keeps each flow draining until its resends are safely out.
module replay
  import buteo_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic               nak_valid,
  output logic               nak_ready,
  input  logic [SLOT_W-1:0]  nak_data,
  output logic               nak_accepted,

  output logic               rs_valid,
  output logic [SLOT_W-1:0]  rs_head,
  input  logic               rs_take,

  output logic [255:0]       draining_kept,  // drain bits that outlast this cycle's release, NAK pin aside
  output logic               nak_pin_valid,
  output logic [FLOW_W-1:0]  nak_pin_flow,
  output logic               queue_high,

  input  logic [5:0]         issue_count,    // beats issued by dispatch
  input  logic [5:0]         retire_count    // beats retired by egress
);

  localparam int QUEUE = 128;
  localparam int HIGH_MARK = 96;
  localparam int NAK_HOLD = 64;
  localparam int FETCH = 3;
  localparam int MARKS = 16;   // newest resends between dispatch and egress, at most one per egress credit

  // Flow stages while draining
  localparam logic [1:0] QUEUED = 2'd0;   // newest resend still in the queue
  localparam logic [1:0] FLIGHT = 2'd1;   // newest resend dispatched, not yet out
  localparam logic [1:0] HOLD1 = 2'd2;    // out, waiting for the first NAK_HOLD tick
  localparam logic [1:0] HOLD2 = 2'd3;    // waiting for the second tick

  // NAK PIN REGISTER
  logic              pin_valid;
  logic [SLOT_W-1:0] pin_data;
  logic [FLOW_W-1:0] pin_flow;
  logic              pin_clk;
  logic              accept;

  assign accept = nak_valid && nak_ready;
  assign pin_flow = pin_data[FLOW_LSB +: FLOW_W];

  clock_gate u_pin_gate (
    .clk      (clk),
    .enable   (accept),
    .test_en  (test_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= nak_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  assign nak_accepted = pin_valid;
  assign nak_pin_valid = pin_valid;
  assign nak_pin_flow = pin_flow;

  // QUEUE POINTERS
  // Positions carry a wrap bit above the 7-bit entry index.
  logic [7:0] tail;
  logic [7:0] head;
  logic [7:0] fetch;
  logic [7:0] occupancy;
  logic [8:0] claimed;

  assign occupancy = tail - head;
  assign claimed = {1'b0, occupancy} + 9'(pin_valid) + 9'(accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      nak_ready <= 1'b0;
      queue_high <= 1'b0;
    end else begin
      if (pin_valid) begin
        tail <= tail + 8'd1;
      end
      if (rs_take) begin
        head <= head + 8'd1;
      end
      nak_ready <= claimed < 9'(QUEUE);
      queue_high <= {1'b0, occupancy} + 9'(pin_valid) >= 9'(HIGH_MARK);
    end
  end

  // QUEUE MEMORY
  logic              fetch_ok;
  logic [SLOT_W-1:0] queue_rdata;

  sram_regfile #(
    .DEPTH (128),
    .ADDR_W(7)
  ) u_queue_low (
    .write_clk   (clk),
    .write_enable(pin_valid),
    .write_addr  (tail[6:0]),
    .write_data  (pin_data[63:0]),
    .write_mask  ({64{1'b1}}),
    .read_clk    (clk),
    .read_enable (fetch_ok),
    .read_addr   (fetch[6:0]),
    .read_data   (queue_rdata[63:0])
  );

  sram_regfile #(
    .DEPTH (128),
    .ADDR_W(7)
  ) u_queue_high (
    .write_clk   (clk),
    .write_enable(pin_valid),
    .write_addr  (tail[6:0]),
    .write_data  (pin_data[127:64]),
    .write_mask  ({64{1'b1}}),
    .read_clk    (clk),
    .read_enable (fetch_ok),
    .read_addr   (fetch[6:0]),
    .read_data   (queue_rdata[127:64])
  );

  // HEAD PREFETCH
  logic [FETCH-1:0][SLOT_W-1:0] prefetch_data;
  logic [FETCH-1:0]             prefetch_clk;
  logic [1:0]                   prefetch_count;
  logic [1:0]                   prefetch_write;
  logic [1:0]                   prefetch_read;
  logic                         fetch_busy;     // read issued last cycle, data at the macro output

  assign fetch_ok = fetch != tail && 3'(prefetch_count) + 3'(fetch_busy) < 3'(FETCH);

  for (genvar j = 0; j < FETCH; j++) begin : g_prefetch
    clock_gate u_gate (
      .clk      (clk),
      .enable   (fetch_busy && prefetch_write == 2'(j)),
      .test_en  (test_en),
      .gated_clk(prefetch_clk[j])
    );

    logic [SLOT_W-1:0] data_q;

    always_ff @(posedge prefetch_clk[j]) begin
      data_q <= queue_rdata;
    end

    assign prefetch_data[j] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= '0;
      fetch_busy <= 1'b0;
      prefetch_count <= '0;
      prefetch_write <= '0;
      prefetch_read <= '0;
    end else begin
      fetch_busy <= fetch_ok;
      if (fetch_ok) begin
        fetch <= fetch + 8'd1;
      end
      if (fetch_busy) begin
        prefetch_write <= prefetch_write == 2'(FETCH - 1) ? '0 : prefetch_write + 2'd1;
      end
      if (rs_take) begin
        prefetch_read <= prefetch_read == 2'(FETCH - 1) ? '0 : prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + 2'(fetch_busy) - 2'(rs_take);
    end
  end

  assign rs_valid = prefetch_count != '0;
  assign rs_head = prefetch_data[prefetch_read];

  // FLOW STATE
  logic [255:0]      flow_drain;
  logic [255:0][1:0] flow_stage;

  // MARKER READ
  // The marker word is read while the NAK is in the pin register and written one cycle later.
  // A read of the word being written in the same cycle is undefined, so the merged word is forwarded instead.
  logic              mark_valid;
  logic [FLOW_W-1:0] mark_flow;
  logic              mark_upper;     // word half of the flow, kept apart from mark_flow to spare its fan-out
  logic [7:0]        mark_pos;
  logic              mark_queued;    // the flow's previous newest NAK was still in the queue
  logic              mark_forward;   // the word was written in the cycle of its read
  logic [63:0]       mark_word;
  logic [63:0]       mark_rdata;
  logic [63:0]       word_in;
  logic [63:0]       word_out;
  logic [63:0]       word_mask;
  logic              word_clk;

  sram_regfile #(
    .DEPTH (128),
    .ADDR_W(7)
  ) u_flow_state (
    .write_clk   (clk),
    .write_enable(mark_valid),
    .write_addr  (mark_flow[7:1]),
    .write_data  (word_out),
    .write_mask  (word_mask),
    .read_clk    (clk),
    .read_enable (pin_valid),
    .read_addr   (pin_flow[7:1]),
    .read_data   (mark_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= pin_valid;
    end
    mark_flow <= pin_flow;
    mark_upper <= pin_flow[0];
    mark_pos <= tail;
    mark_queued <= flow_drain[pin_flow] && flow_stage[pin_flow] == QUEUED;
    mark_forward <= mark_valid && mark_flow[7:1] == pin_flow[7:1];
  end

  assign word_in = mark_forward ? mark_word : mark_rdata;

  always_comb begin
    word_out = word_in;
    word_mask = '0;
    if (mark_upper) begin
      word_out[63:32] = {24'd0, mark_pos};
      word_mask[63:32] = '1;
    end else begin
      word_out[31:0] = {24'd0, mark_pos};
      word_mask[31:0] = '1;
    end
  end

  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (mark_valid),
    .test_en  (test_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    mark_word <= word_out;
  end

  // OLD POSITION
  // The macro's read data only reaches registers. The previous newest flag of the flow is
  // cleared one cycle after the marker write, and takes are screened by flow until then.
  logic              late_valid;
  logic [FLOW_W-1:0] late_flow;
  logic              late_queued;
  logic [7:0]        old_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= mark_valid;
    end
    late_flow <= mark_flow;
    late_queued <= mark_queued;
    old_pos <= mark_upper ? word_in[39:32] : word_in[7:0];
  end

  // NEWEST FLAGS
  // One flag per queue entry marks the newest NAK of its flow. A NAK in the marker or
  // old-position stage is newer than any entry that can be taken, so a take of its flow
  // is never the newest, whether or not the older flag has been cleared yet.
  logic [QUEUE-1:0] newest;
  logic             clear_now;
  logic [6:0]       clear_index;
  logic             take_newest;
  logic [FLOW_W-1:0] take_flow;
  logic             take_superseded;

  assign clear_now = late_valid && late_queued && 8'(old_pos - head) < occupancy;
  assign clear_index = old_pos[6:0];
  assign take_flow = rs_head[FLOW_LSB +: FLOW_W];

  // Each prefetched head is screened on its own, so the take only picks a bit.
  logic [FETCH-1:0] prefetch_superseded;

  always_comb begin
    for (int j = 0; j < FETCH; j++) begin
      prefetch_superseded[j] = (mark_valid && mark_flow == prefetch_data[j][FLOW_LSB +: FLOW_W])
                            || (late_valid && late_flow == prefetch_data[j][FLOW_LSB +: FLOW_W]);
    end
  end

  assign take_superseded = prefetch_superseded[prefetch_read];
  assign take_newest = rs_take && newest[head[6:0]] && !take_superseded;

  always_ff @(posedge clk) begin
    if (clear_now) begin
      newest[clear_index] <= 1'b0;
    end
    if (pin_valid) begin
      newest[tail[6:0]] <= 1'b1;
    end
  end

  // RESENDS IN FLIGHT
  // A newest resend is out once egress has retired its beat.
  logic [MARKS-1:0][FLOW_W-1:0] flight_flow;
  logic [MARKS-1:0][5:0]        flight_seq;
  logic [MARKS-1:0]             flight_live;
  logic [4:0]                   flight_write;
  logic [4:0]                   flight_read;
  logic [5:0]                   flight_age;
  logic                         flight_pop;
  logic                         flight_out;
  logic [FLOW_W-1:0]            out_flow;

  assign flight_age = retire_count - flight_seq[flight_read[3:0]];
  assign flight_pop = flight_write != flight_read && flight_age != '0 && !flight_age[5];
  assign flight_out = flight_pop && flight_live[flight_read[3:0]];
  assign out_flow = flight_flow[flight_read[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_write <= '0;
      flight_read <= '0;
    end else begin
      if (take_newest) begin
        flight_write <= flight_write + 5'd1;
      end
      if (flight_pop) begin
        flight_read <= flight_read + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < MARKS; j++) begin
      if (pin_valid && flight_flow[j] == pin_flow) begin
        flight_live[j] <= 1'b0;
      end
    end
    if (take_newest) begin
      flight_flow[flight_write[3:0]] <= take_flow;
      flight_seq[flight_write[3:0]] <= issue_count;
      flight_live[flight_write[3:0]] <= !(pin_valid && pin_flow == take_flow);
    end
  end

  // NAK HOLD TICKS
  // A tick every NAK_HOLD cycles with nak_ready high, so two ticks span at least NAK_HOLD of them.
  // The tick is registered from the next nak_ready and timer values, because it fans out
  // to every flow's drain bit ahead of the lookup for dispatch.
  logic [5:0] hold_timer;
  logic       hold_last;      // timer at NAK_HOLD - 1
  logic       hold_last_next;
  logic       tick;

  assign hold_last_next = nak_ready ? hold_timer == 6'(NAK_HOLD - 2) : hold_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_timer <= '0;
      hold_last <= 1'b0;
      tick <= 1'b0;
    end else begin
      if (nak_ready) begin
        hold_timer <= hold_timer + 6'd1;
      end
      hold_last <= hold_last_next;
      tick <= claimed < 9'(QUEUE) && hold_last_next;
    end
  end

  // DRAIN STATE
  // The drain bits follow the NAK pin and the tick alone, so the next cycle's bits can be
  // looked up ahead for dispatch. This drops nothing from the stage order below, because a
  // take of the newest resend comes only in QUEUED and a flight-out only in FLIGHT.
  logic [255:0] draining_next;

  always_comb begin
    for (int f = 0; f < 256; f++) begin
      draining_kept[f] = flow_drain[f] && !(tick && flow_stage[f] == HOLD2);
      draining_next[f] = !rst && (draining_kept[f] || (pin_valid && pin_flow == 8'(f)));
    end
  end

  always_ff @(posedge clk) begin
    flow_drain <= draining_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flow_stage <= '0;
    end else begin
      for (int f = 0; f < 256; f++) begin
        if (pin_valid && pin_flow == 8'(f)) begin
          flow_stage[f] <= QUEUED;
        end else if (take_newest && take_flow == 8'(f)) begin
          flow_stage[f] <= FLIGHT;
        end else if (flight_out && out_flow == 8'(f)) begin
          flow_stage[f] <= HOLD1;
        end else if (tick && flow_stage[f] == HOLD1) begin
          flow_stage[f] <= HOLD2;
        end else if (tick && flow_stage[f] == HOLD2) begin
          flow_stage[f] <= QUEUED;
        end
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!take_newest || (flow_drain[take_flow] && flow_stage[take_flow] == QUEUED))
        else $error("replay: newest resend of flow %0d taken outside its QUEUED stage", take_flow);
      assert (!flight_out || (flow_drain[out_flow] && flow_stage[out_flow] == FLIGHT))
        else $error("replay: newest resend of flow %0d out outside its FLIGHT stage", out_flow);
    end
  end

endmodule
