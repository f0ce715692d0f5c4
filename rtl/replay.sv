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
  localparam int HOLD_W = $clog2(NAK_HOLD) - 1;   // the count wraps at NAK_HOLD / 2, a hold takes two turns
  localparam int FETCH = 3;
  localparam int MARKS = 16;   // newest resends between dispatch and egress, at most one per egress credit

  // Flow stages while draining
  localparam logic [1:0] QUEUED = 2'd0;   // newest resend still in the queue
  localparam logic [1:0] FLIGHT = 2'd1;   // newest resend dispatched, not yet out
  localparam logic [1:0] HOLD1 = 2'd2;    // out and stamped, in the first turn of the hold count
  localparam logic [1:0] HOLD2 = 2'd3;    // in the second turn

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

  // The flags change only with a NAK in the pin or old-position stage, so their clock is gated.
  logic newest_clk;

  clock_gate u_newest_gate (
    .clk      (clk),
    .enable   (pin_valid || late_valid),
    .test_en  (test_en),
    .gated_clk(newest_clk)
  );

  always_ff @(posedge newest_clk) begin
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

  // The marks change only with a NAK or a take, which needs a prefetched resend.
  logic flight_clk;

  clock_gate u_flight_gate (
    .clk      (clk),
    .enable   (pin_valid || rs_valid),
    .test_en  (test_en),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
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

  // NAK HOLD COUNT
  // Only cycles with nak_ready high count. The count stands still while no newest resend is
  // in flight and no flow can be in its hold, so that traffic without NAKs toggles none of
  // the stamp compares. hold_run lags a cycle, which is early enough because a newest resend
  // is in flight at least eight cycles before it is out.
  logic              hold_run;
  logic              hold_active;    // a flow may be in its hold
  logic              last_second;    // the flow stamped last is in its second turn
  logic              last_met;
  logic              out_last;       // flight_out of the last cycle
  logic              out_older;      // flight_out of the cycle before that
  logic [FLOW_W-1:0] out_flow_last;
  logic [HOLD_W-1:0] out_time_last;
  logic              count_now;      // this cycle counts
  logic              count_next;
  logic [HOLD_W-1:0] hold_time;      // Gray count of the counted cycles before this one
  logic [HOLD_W-1:0] hold_ahead;     // one above hold_time after this cycle
  logic [HOLD_W-1:0] last_stamp;
  logic [HOLD_W-1:0] time_last;      // hold_time of the last cycle
  logic [5:0]        retire_last;    // retire_count of the last cycle
  logic [5:0]        last_age;
  logic              pop_late;       // the newest resend's beat retired an edge before the last
  logic [HOLD_W-1:0] out_time;

  function automatic logic [HOLD_W-1:0] gray_count(input logic [HOLD_W-1:0] gray);
    for (int b = 0; b < HOLD_W; b++) begin
      gray_count[b] = ^(gray >> b);
    end
  endfunction

  function automatic logic [HOLD_W-1:0] gray_step(input logic [HOLD_W-1:0] gray);
    logic [HOLD_W-1:0] count;
    count = gray_count(gray) + 1'b1;
    return count ^ (count >> 1);
  endfunction

  // A transfer and the skip of an empty beat behind it retire two beats at one edge, and
  // their entries pop in consecutive cycles. The second then takes the time of the cycle
  // before, so that every hold starts with the cycle after its beat retired. An entry that
  // pops was queued in the cycle before, so retire_last need only follow while one is.
  assign last_age = retire_last - flight_seq[flight_read[3:0]];
  assign pop_late = last_age != '0 && !last_age[5];
  assign out_time = pop_late ? time_last : hold_time;

  assign count_now = nak_ready && hold_run;
  assign count_next = claimed < 9'(QUEUE) && (flight_write != flight_read || hold_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_run <= 1'b0;
      hold_active <= 1'b0;
      last_second <= 1'b0;
      last_met <= 1'b0;
      out_last <= 1'b0;
      out_older <= 1'b0;
      retire_last <= '0;
      hold_time <= '0;
      hold_ahead <= HOLD_W'(1);
    end else begin
      hold_run <= flight_write != flight_read || hold_active;
      last_met <= last_stamp == hold_ahead && !flight_out && !out_last;
      out_last <= flight_out;
      out_older <= out_last;
      if (flight_write != flight_read) begin
        retire_last <= retire_count;
      end
      if (flight_out) begin
        hold_active <= 1'b1;
        last_second <= 1'b0;
      end else if (last_met && count_now) begin
        hold_active <= hold_active && !last_second;
        last_second <= 1'b1;
      end
      if (count_now) begin
        hold_time <= gray_step(hold_time);
      end
      if (count_next) begin
        hold_ahead <= gray_step(hold_ahead);
      end
    end
  end

  // The stamps load a cycle after flight_out, whose 256-way decode would come too late, and
  // the flow enters HOLD1 with its stamp unless a NAK has come in between.
  always_ff @(posedge clk) begin
    if (out_last) begin
      last_stamp <= out_time_last;
    end
    if (flight_out) begin
      out_flow_last <= out_flow;
      out_time_last <= out_time;
    end
    time_last <= hold_time;
  end

  // FLOW STAMPS
  // retire_count shows a transfer one cycle late, so a flow's stamp is hold_time in the cycle
  // after its resend's transfer, the first cycle of its hold. A turn ends with the counted
  // cycle after which hold_time is back at the stamp. stamp_met registers stamp == hold_ahead,
  // which is stamp == hold_time + 1 a cycle later, so the end of a turn comes from flops and
  // not from nak_valid. Each bank of 32 flows shares its clock gates, because a gate per flow
  // would clock 256 more gate pins in every cycle of traffic without NAKs.
  localparam int BANK = 32;
  localparam int BANKS = 256 / BANK;

  logic [255:0][HOLD_W-1:0] flow_stamp;
  logic [255:0]             stamp_load;
  logic [BANKS-1:0]         stamp_clk;
  logic [255:0]             stamp_met;
  logic [255:0]             met_next;
  logic [BANKS-1:0]         met_clk;
  logic                     met_update;

  // The compare is cleared in the cycle of the load, in which it still sees the old stamp.
  always_comb begin
    for (int f = 0; f < 256; f++) begin
      stamp_load[f] = out_last && out_flow_last == 8'(f);
      met_next[f] = flow_stamp[f] == hold_ahead && !stamp_load[f];
    end
  end

  // A compare changes only after a count, a load or the cycle after a load.
  assign met_update = count_now || out_last || out_older;

  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    clock_gate u_stamp_gate (
      .clk      (clk),
      .enable   (out_last && out_flow_last[7:5] == 3'(g)),
      .test_en  (test_en),
      .gated_clk(stamp_clk[g])
    );

    clock_gate u_met_gate (
      .clk      (clk),
      .enable   (met_update),
      .test_en  (test_en),
      .gated_clk(met_clk[g])
    );

    logic [BANK-1:0][HOLD_W-1:0] stamp_q;
    logic [BANK-1:0]             met_q;

    always_ff @(posedge stamp_clk[g]) begin
      for (int j = 0; j < BANK; j++) begin
        stamp_q[j] <= stamp_load[BANK * g + j] ? out_time_last : stamp_q[j];
      end
    end

    always_ff @(posedge met_clk[g]) begin
      met_q <= met_next[BANK * g +: BANK];
    end

    assign flow_stamp[BANK * g +: BANK] = stamp_q;
    assign stamp_met[BANK * g +: BANK] = met_q;
  end

  // DRAIN STATE
  // The end of the first turn starts the second, and the end of the second releases the flow
  // in that same cycle, its NAK_HOLD-th counted cycle. The drain bits follow the NAK pin and
  // the stamp compares alone, so the next cycle's bits can be looked up ahead for dispatch.
  // The stage stays at HOLD2 after the release, as it means nothing while the flow is not
  // draining.
  logic [255:0] turn_end;
  logic [255:0] draining_next;

  always_comb begin
    for (int f = 0; f < 256; f++) begin
      turn_end[f] = stamp_met[f] && count_now;
      draining_kept[f] = flow_drain[f] && !(turn_end[f] && flow_stage[f] == HOLD2);
      draining_next[f] = !rst && (draining_kept[f] || (pin_valid && pin_flow == 8'(f)));
    end
  end

  // Drain bits and stages change only with a NAK, a take of a resend or a hold in progress,
  // so each bank of 32 flows is clocked in those cycles alone and stands still in traffic
  // without NAKs. A take needs a prefetched resend, and a hold ends only while hold_run is
  // high, so the enable comes from registers.
  logic             state_update;
  logic [BANKS-1:0] state_clk;

  assign state_update = rst || pin_valid || rs_valid || hold_run;

  for (genvar g = 0; g < BANKS; g++) begin : g_state
    clock_gate u_gate (
      .clk      (clk),
      .enable   (state_update),
      .test_en  (test_en),
      .gated_clk(state_clk[g])
    );

    logic [BANK-1:0]       drain_q;
    logic [BANK-1:0][1:0]  stage_q;

    always_ff @(posedge state_clk[g]) begin
      drain_q <= draining_next[BANK * g +: BANK];
    end

    always_ff @(posedge state_clk[g]) begin
      if (rst) begin
        stage_q <= '0;
      end else begin
        for (int j = 0; j < BANK; j++) begin
          if (pin_valid && pin_flow == 8'(BANK * g + j)) begin
            stage_q[j] <= QUEUED;
          end else if (take_newest && take_flow == 8'(BANK * g + j)) begin
            stage_q[j] <= FLIGHT;
          end else if (stamp_load[BANK * g + j] && stage_q[j] == FLIGHT) begin
            stage_q[j] <= HOLD1;
          end else if (turn_end[BANK * g + j] && stage_q[j] == HOLD1) begin
            stage_q[j] <= HOLD2;
          end
        end
      end
    end

    assign flow_drain[BANK * g +: BANK] = drain_q;
    assign flow_stage[BANK * g +: BANK] = stage_q;
  end

  // CHECKS
  // The checks start after the first reset, because flops power up at random.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed === 1'b1) begin
      assert (!take_newest || (flow_drain[take_flow] && flow_stage[take_flow] == QUEUED))
        else $error("replay: newest resend of flow %0d taken outside its QUEUED stage", take_flow);
      assert (!flight_out || (flow_drain[out_flow] && flow_stage[out_flow] == FLIGHT))
        else $error("replay: newest resend of flow %0d out outside its FLIGHT stage", out_flow);
      assert (gray_count(hold_ahead) == gray_count(hold_time) + HOLD_W'(count_now) + HOLD_W'(1))
        else $error("replay: hold_ahead and hold_time apart");
      for (int f = 0; f < 256; f++) begin
        if (flow_drain[f] && flow_stage[f][1]) begin
          assert (hold_active)
            else $error("replay: flow %0d in its hold while the hold count may stop", f);
          assert (stamp_met[f] == (flow_stamp[f] == gray_step(hold_time)))
            else $error("replay: stamp compare of flow %0d out of date", f);
        end
      end
    end
  end

endmodule
