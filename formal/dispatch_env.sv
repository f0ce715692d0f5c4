// Dispatch with free inputs, the scanner's proven timing of scan_quiet and a stream scoreboard.
module dispatch_env
  import buteo_pkg::*;
#(
  parameter int LANES = 4
) (
  input logic                clk,
  input logic                rst,
  input logic                fifo_valid,
  input logic [BEAT_W-1:0]   fifo_data,
  input logic [SLOTS-1:0]    fifo_draining,
  input logic                enable,
  input logic                health_ready,
  input logic                scan_req,
  input logic [DEST_W-1:0]   scan_dest,
  input logic                scan_quiet,
  input logic                table_req,
  input logic                table_write,
  input logic                table_upper,
  input logic [DEST_W-1:0]   table_dest,
  input logic [SLOT_W-1:0]   table_data,
  input logic                rs_valid,
  input logic [SLOT_W-1:0]   rs_head,
  input logic                nak_pin_valid,
  input logic [FLOW_W-1:0]   nak_pin_flow,
  input logic [255:0]        draining_kept,
  input logic                link_up,
  input logic                queue_high,
  input logic                credit_ok
);

  logic init = 1'b1;
  logic scan_grant;
  logic fifo_take;
  lane_op_t [LANES-1:0] lane_op;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // SCANNER TIMING
  // What the scanner proof shows: no quiet scanner within two cycles of reset or within
  // six cycles of a scan grant, and never without the health clear.
  logic [1:0] resets = '0;
  logic [5:0] grants = '0;

  always_ff @(posedge clk) begin
    resets <= {resets[0], rst};
    grants <= {grants[4:0], scan_grant};
  end

  reset_first: assume property (@(posedge clk) !init || rst);

  quiet_timing: assume property (@(posedge clk) (resets == '0 && grants == '0) || !scan_quiet);

  quiet_cleared: assume property (@(posedge clk) !scan_quiet || health_ready);

  dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_draining(fifo_draining),
    .fifo_take    (fifo_take),
    .link_up      (link_up),
    .enable       (enable),
    .health_ready (health_ready),
    .scan_req     (scan_req),
    .scan_dest    (scan_dest),
    .scan_grant   (scan_grant),
    .scan_quiet   (scan_quiet),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_upper  (table_upper),
    .table_dest   (table_dest),
    .table_data   (table_data),
    .table_grant  (),
    .rs_valid     (rs_valid),
    .rs_head      (rs_head),
    .rs_take      (),
    .nak_pin_valid(nak_pin_valid),
    .nak_pin_flow (nak_pin_flow),
    .draining_kept(draining_kept),
    .queue_high   (queue_high),
    .credit_ok    (credit_ok),
    .beat_issue   (),
    .issue_count  (),
    .lane_op      (lane_op)
  );

  // STREAM AT THREE LANES
  // A scoreboard of the slot stream. At two and four lanes dispatch takes L0 by halves or
  // whole and has no stream.
  if (LANES == 3) begin : g_stream
    // FIFO output
    // L0 holds its beat until the beat is taken, and a flush or reset empties it. Bits 3:0
    // of each slot hold the count of taken beats and the slot number, so that every lookup
    // in the lane registers can be placed in the stream.
    logic [1:0]       beat_count = '0;
    logic [SLOTS-1:0] beat_heads;
    logic             beat_taken;

    assign beat_taken = fifo_valid && fifo_take;

    always_ff @(posedge clk) begin
      if (beat_taken) begin
        beat_count <= beat_count + 2'd1;
      end
    end

    beat_held: assume property (@(posedge clk)
      init || !$past(fifo_valid && !fifo_take && link_up && !rst) || (fifo_valid && beat_heads == $past(beat_heads)));

    beat_flushed: assume property (@(posedge clk) init || !$past(!link_up || rst) || !fifo_valid);

    // Watched flow
    // Dispatch treats every flow alike, so one flow stands for all. Its drain state in a
    // decision comes from the drain bits of the cycle before and the NAKs of both cycles,
    // and the FIFO's drain bits of L0 agree with it. A fixed flow keeps the invariants to
    // single bits, where a free flow needs them for every flow number and the proof runs
    // far longer. The number mixes ones and zeros in both halves of the lookup index.
    localparam logic [FLOW_W-1:0] WATCH_FLOW = 8'hA5;

    logic watch_kept = 1'b0;
    logic watch_last_nak = 1'b0;
    logic watch_drain;

    always_ff @(posedge clk) begin
      watch_kept <= draining_kept[WATCH_FLOW];
      watch_last_nak <= !rst && nak_pin_valid && nak_pin_flow == WATCH_FLOW;
    end

    assign watch_drain = watch_kept || watch_last_nak || (nak_pin_valid && nak_pin_flow == WATCH_FLOW);

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign beat_heads[k] = fifo_data[SLOT_W * k + HEAD_BIT];

      slot_tagged: assume property (@(posedge clk)
        !fifo_valid || fifo_data[SLOT_W * k +: 4] == {beat_count, 2'(k)});

      slot_drain_current: assume property (@(posedge clk)
        !fifo_valid || fifo_data[SLOT_W * k + FLOW_LSB +: FLOW_W] != WATCH_FLOW || fifo_draining[k] == watch_kept);
    end

    // Scoreboard
    // The heads not yet issued when the last decision was made, in stream order: slots 0
    // to 3 of the last beat taken, then those of L0. The lane registers now hold what that
    // decision issued.
    logic [2*SLOTS-1:0]    pend_q = '0;
    logic [SLOTS-1:0]      done_q = '0;       // heads of L0 issued in earlier decisions
    logic [1:0]            count_q = '0;
    logic                  taken_q = 1'b0;
    logic                  flushed_q = 1'b1;
    logic                  watch_q = 1'b0;    // the watched flow was draining

    logic [LANES-1:0]      looked;
    logic [LANES-1:0]      placed;
    logic [LANES-1:0][2:0] place;
    logic [LANES-1:0]      watched;
    logic [2*SLOTS-1:0]    issued;
    logic [2*SLOTS-1:0]    left;
    logic [2*SLOTS-1:0]    pend_now;
    logic [SLOTS-1:0]      done_now;
    logic                  order_ok;
    logic                  window_ok;

    always_comb begin
      issued = '0;
      for (int i = 0; i < LANES; i++) begin
        looked[i] = lane_op[i].op == OP_LOOKUP;
        watched[i] = looked[i] && lane_op[i].data[FLOW_LSB +: FLOW_W] == WATCH_FLOW;
        placed[i] = 1'b1;
        place[i] = {1'b1, lane_op[i].data[1:0]};
        if (lane_op[i].data[3:2] == count_q - 2'd1) begin
          place[i] = {1'b0, lane_op[i].data[1:0]};
        end else if (lane_op[i].data[3:2] != count_q) begin
          placed[i] = 1'b0;
        end
        if (looked[i] && placed[i]) begin
          issued[place[i]] = 1'b1;
        end
      end
      left = pend_q & ~issued;
    end

    // No head is left behind a head that went
    always_comb begin
      order_ok = 1'b1;
      for (int p = 1; p < 2 * SLOTS; p++) begin
        if (issued[p] && (left & ((1 << p) - 1)) != '0) begin
          order_ok = 1'b0;
        end
      end
    end

    // Lane i holds position start + i, and a lane without a lookup has no head there
    always_comb begin
      logic [3:0] position;

      window_ok = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        for (int i = 0; i < LANES; i++) begin
          position = {1'b0, place[j]} + 4'(i) - 4'(j);
          if (looked[j] && looked[i] && position != {1'b0, place[i]}) begin
            window_ok = 1'b0;
          end
          if (looked[j] && !looked[i] && position < 4'(2 * SLOTS) && pend_q[position[2:0]]) begin
            window_ok = 1'b0;
          end
        end
      end
    end

    always_comb begin
      done_now = (flushed_q || taken_q) ? '0 : done_q | issued[2 * SLOTS - 1:SLOTS];
      pend_now[SLOTS - 1:0] = flushed_q ? '0 : taken_q ? left[2 * SLOTS - 1:SLOTS] : left[SLOTS - 1:0];
      pend_now[2 * SLOTS - 1:SLOTS] = fifo_valid ? beat_heads & ~done_now : '0;
    end

    always_ff @(posedge clk) begin
      pend_q <= pend_now;
      done_q <= done_now;
      count_q <= beat_count;
      taken_q <= beat_taken;
      flushed_q <= !link_up || rst;
      watch_q <= watch_drain;
    end

    stream_issued_pending: assert property (@(posedge clk) disable iff (rst)
      (looked & ~placed) == '0 && (issued & ~pend_q) == '0);

    stream_issued_once: assert property (@(posedge clk) disable iff (rst)
      $countones(issued) == $countones(looked));

    stream_oldest_first: assert property (@(posedge clk) disable iff (rst) order_ok);

    stream_lane_window: assert property (@(posedge clk) disable iff (rst) window_ok);

    // When L0 is taken only its last two slots may still wait, and the beat before must
    // be done. A flush loses what waits.
    stream_nothing_lost: assert property (@(posedge clk) disable iff (rst)
      !taken_q || flushed_q || (left[SLOTS - 1:0] == '0 && left[SLOTS + 1:SLOTS] == '0));

    stream_drain_held: assert property (@(posedge clk) disable iff (rst) watched == '0 || !watch_q);

    // Progress
    // A drain bit must not outlive the drain. With every gate open, no other work and no
    // flow draining, the heads that wait go within two decisions.
    logic       calm;
    logic [2:0] calm_q = '0;
    logic [1:0] waiting_q = '0;
    logic       looked_q = 1'b0;
    logic [2:0] full_q = '0;

    assign calm = link_up && !rst && enable && health_ready && !queue_high && credit_ok && !table_req
      && !rs_valid && !scan_req && !nak_pin_valid && draining_kept == '0 && fifo_draining == '0;

    always_ff @(posedge clk) begin
      calm_q <= {calm_q[1:0], calm};
      waiting_q <= {waiting_q[0], pend_now != '0};
      looked_q <= |looked;
      full_q <= {full_q[1:0], &looked};
    end

    stream_moves: assert property (@(posedge clk) disable iff (rst)
      !(&calm_q && waiting_q[1]) || looked_q || |looked);

    // Four full cycles in a row pass through every window of the stream
    stream_full_rate: cover property (@(posedge clk) disable iff (rst) &full_q && &looked);
  end

endmodule

// Dispatch at every lane count, each copy on free inputs of its own and one clock.
module dispatch_lanes_env
  import buteo_pkg::*;
#(
  parameter int COPIES = 3   // four, three and two lanes
) (
  input logic                             clk,
  input logic [COPIES-1:0]                rst,
  input logic [COPIES-1:0]                fifo_valid,
  input logic [COPIES-1:0][BEAT_W-1:0]    fifo_data,
  input logic [COPIES-1:0][SLOTS-1:0]     fifo_draining,
  input logic [COPIES-1:0]                enable,
  input logic [COPIES-1:0]                health_ready,
  input logic [COPIES-1:0]                scan_req,
  input logic [COPIES-1:0][DEST_W-1:0]    scan_dest,
  input logic [COPIES-1:0]                scan_quiet,
  input logic [COPIES-1:0]                table_req,
  input logic [COPIES-1:0]                table_write,
  input logic [COPIES-1:0]                table_upper,
  input logic [COPIES-1:0][DEST_W-1:0]    table_dest,
  input logic [COPIES-1:0][SLOT_W-1:0]    table_data,
  input logic [COPIES-1:0]                rs_valid,
  input logic [COPIES-1:0][SLOT_W-1:0]    rs_head,
  input logic [COPIES-1:0]                nak_pin_valid,
  input logic [COPIES-1:0][FLOW_W-1:0]    nak_pin_flow,
  input logic [COPIES-1:0][255:0]         draining_kept,
  input logic [COPIES-1:0]                link_up,
  input logic [COPIES-1:0]                queue_high,
  input logic [COPIES-1:0]                credit_ok
);

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    dispatch_env #(
      .LANES(4 - k)
    ) u_env (
      .clk          (clk),
      .rst          (rst[k]),
      .fifo_valid   (fifo_valid[k]),
      .fifo_data    (fifo_data[k]),
      .fifo_draining(fifo_draining[k]),
      .enable       (enable[k]),
      .health_ready (health_ready[k]),
      .scan_req     (scan_req[k]),
      .scan_dest    (scan_dest[k]),
      .scan_quiet   (scan_quiet[k]),
      .table_req    (table_req[k]),
      .table_write  (table_write[k]),
      .table_upper  (table_upper[k]),
      .table_dest   (table_dest[k]),
      .table_data   (table_data[k]),
      .rs_valid     (rs_valid[k]),
      .rs_head      (rs_head[k]),
      .nak_pin_valid(nak_pin_valid[k]),
      .nak_pin_flow (nak_pin_flow[k]),
      .draining_kept(draining_kept[k]),
      .link_up      (link_up[k]),
      .queue_high   (queue_high[k]),
      .credit_ok    (credit_ok[k])
    );
  end

endmodule
