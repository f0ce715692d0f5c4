`timescale 1ns/1ps

module ingress_crossing_tb #(
  parameter int READ_SPREAD_PS = 0,    // largest spread of the read pointer's bits at the link side
  parameter int FLUSH_SKEW_PS = 300    // core_wait behind flush_ack at the link side
);

  localparam int DEPTH = 64;
  localparam int FLUSH_ROUNDS = 24;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LAG = 5;        // link edges for a reset to reach in_ready
  localparam int POINTER_CYCLES = 30000;
  localparam int MAX_ERRORS = 30;

  // PORTS OF THE TWO UNITS
  logic         clk_link = 0;
  logic         clk_core = 0;
  logic         link_rst = 1;
  logic         core_rst = 1;
  logic         in_valid = 0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic         write_enable;
  logic [5:0]   write_addr;
  logic [511:0] write_data;
  logic [6:0]   write_ptr_gray;
  logic         flush_req;
  logic [6:0]   read_ptr_gray;
  logic         flush_ack;
  logic         core_wait;
  logic         fifo_valid;
  logic [511:0] fifo_data;
  logic         fifo_take = 0;
  logic         link_up;
  logic [3:0]   fifo_draining;

  // Core-side outputs as the link side's synchronizers see them
  logic [6:0]   read_ptr_at_link;
  logic         flush_ack_at_link;
  logic         core_wait_at_link;

  ingress u_ingress (
    .clk           (clk_link),
    .rst           (link_rst),
    .test_en       (1'b0),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .write_enable  (write_enable),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_ptr_gray(write_ptr_gray),
    .flush_req     (flush_req),
    .read_ptr_gray (read_ptr_at_link),
    .flush_ack     (flush_ack_at_link),
    .core_wait     (core_wait_at_link)
  );

  beat_fifo u_beat_fifo (
    .clk_link      (clk_link),
    .clk_core      (clk_core),
    .rst           (core_rst),
    .test_en       (1'b0),
    .write_enable  (write_enable),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_ptr_gray(write_ptr_gray),
    .flush_req     (flush_req),
    .read_ptr_gray (read_ptr_gray),
    .flush_ack     (flush_ack),
    .core_wait     (core_wait),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_take     (fifo_take),
    .link_up       (link_up),
    .draining_kept ('0),
    .fifo_draining (fifo_draining)
  );

  // RUN STATE
  string      test_name = "flush";
  int         seed = 1;
  int         errors = 0;
  longint     link_cycle = 0;
  longint     core_cycle = 0;
  realtime    read_spread = READ_SPREAD_PS / 1000.0;
  realtime    flush_skew = FLUSH_SKEW_PS / 1000.0;
  logic [6:0] slow_bits = 7'b1010101;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    real phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    phase = 0.05 + 0.013 * (seed % 37);
    fork
      begin
        #(phase);
        forever #(0.709 / 2.0) clk_core = ~clk_core;
      end
      begin
        #(phase * 1.7 + 0.11);
        forever #(0.5) clk_link = ~clk_link;
      end
    join_none
  end

  // CROSSING DELAYS
  // Each bit of the read pointer reaches the link side at once or after the whole spread,
  // as slow_bits says, and core_wait follows flush_ack by the skew. The delays are
  // transport delays, so no change is lost.
  for (genvar i = 0; i < 7; i++) begin : g_read_bit
    always @(read_ptr_gray[i])
      read_ptr_at_link[i] <= #(slow_bits[i] ? read_spread : 0.0) read_ptr_gray[i];
  end

  always @(flush_ack) flush_ack_at_link <= flush_ack;
  always @(core_wait) core_wait_at_link <= #(flush_skew) core_wait;

  // READ POINTER HISTORY
  logic [6:0] launched[$];
  realtime    launched_at[$];
  realtime    flush_end = 0.0;

  function automatic logic [6:0] gray_to_bin(logic [6:0] gray);
    logic [6:0] bin;
    for (int i = 0; i < 7; i++) bin[i] = ^(gray >> i);
    return bin;
  endfunction

  always @(read_ptr_gray) begin
    launched.push_back(read_ptr_gray);
    launched_at.push_back($realtime);
    if (launched.size() > 16) begin
      void'(launched.pop_front());
      void'(launched_at.pop_front());
    end
  end

  always @(negedge flush_ack) flush_end = $realtime;

  // A value that the core side held at some time in [from, to]
  function automatic bit launched_within(logic [6:0] value, realtime from, realtime to);
    for (int i = 0; i < launched.size(); i++) begin
      realtime ended = i + 1 < launched.size() ? launched_at[i + 1] : to;
      if (launched[i] === value && launched_at[i] <= to && ended >= from) return 1;
    end
    return 0;
  endfunction

  // SCOREBOARD
  // Every slot of a beat carries its sequence number. The FIFO gives the beats in the order
  // written, and only a reset may drop beats written before it.
  int      next_seq = 1;
  int      accepted = 0;
  int      written_seq[$];
  int      written_epoch[$];
  int      epoch = 0;
  int      reads = 0;
  int      writes = 0;
  int      lost = 0;
  int      most_used = 0;
  int      samples = 0;
  int      incoherent = 0;
  int      ahead = 0;
  int      window_hits = 0;
  int      ready_rises = 0;
  realtime core_step = -1.0;         // the core edge at which a core reset first acts
  int      core_reset_edges = 0;
  int      link_reset_edges = 0;
  bit      ready_before = 0;

  function automatic logic [511:0] make_beat(int seq);
    logic [511:0] beat;
    for (int k = 0; k < 4; k++) beat[128*k +: 128] = {32'(seq), 32'hB0A7_0000 | 32'(k), 64'(seq) * 64'h9E37_79B9};
    return beat;
  endfunction

  always @(posedge link_rst or posedge core_rst) epoch++;

  // LINK SIDE
  always @(posedge clk_link) begin
    int used;
    bit early;
    link_cycle++;
    link_reset_edges = link_rst ? link_reset_edges + 1 : 0;

    // No beat is accepted while either side is in reset
    if (core_rst && in_ready === 1'b1 && !ready_before) begin
      ready_rises++;
      fail("in_ready rose while the core side was in reset");
    end
    if (core_rst && core_reset_edges > READY_LAG && in_ready === 1'b1)
      fail($sformatf("in_ready high %0d link edges into a core reset", core_reset_edges));
    if (link_reset_edges > READY_LAG && in_ready === 1'b1) fail("in_ready high during a link reset");
    ready_before = in_ready === 1'b1;
    if (core_rst) core_reset_edges++;
    else core_reset_edges = 0;

    // Link edges within the skew after the core side's step
    if (core_step >= 0.0 && $realtime > core_step && $realtime <= core_step + flush_skew) window_hits++;

    // The first stage of the read pointer's synchronizer samples here. Only a running FIFO
    // is judged, because the flush clears the pointer while the link side looks away.
    if (!link_rst && !core_rst && flush_req === 1'b0 && flush_ack === 1'b0 && core_wait === 1'b0 &&
        $realtime - flush_end > read_spread + 2.0) begin
      samples++;
      if (!launched_within(read_ptr_at_link, $realtime - read_spread - 0.001, $realtime)) begin
        early = 7'(gray_to_bin(read_ptr_at_link) - gray_to_bin(read_ptr_gray)) inside {[1:63]};
        incoherent++;
        if (early) ahead++;
        if (incoherent <= 5)
          fail($sformatf("read pointer sampled as %b (%0d) while the core side holds %b (%0d)%s", read_ptr_at_link,
                         gray_to_bin(read_ptr_at_link), read_ptr_gray, gray_to_bin(read_ptr_gray),
                         early ? ", so the link side counts a FIFO entry free that the core side has not read"
                               : $sformatf(", a value it did not hold in the last %0.3f ns", read_spread)));
      end
    end

    // Writes into the macros, against the core side's own read pointer
    if (write_enable === 1'b1) begin
      used = int'(7'(gray_to_bin(write_ptr_gray) + 7'd1 - gray_to_bin(read_ptr_gray)));
      writes++;
      written_seq.push_back(int'(write_data[127:96]));
      written_epoch.push_back(epoch);
      if (used > most_used) most_used = used;
      if (used > DEPTH)
        fail($sformatf("beat %0d written into a full FIFO, over one that the core side has not read", write_data[127:96]));
    end

    if (in_valid && in_ready === 1'b1) begin
      accepted++;
      next_seq++;
    end
    in_valid <= 1'b1;
    in_data <= make_beat(next_seq);
  end

  // CORE SIDE
  always @(posedge clk_core) begin
    int seq;
    core_cycle++;
    if (core_rst && core_step < 0.0) core_step = $realtime;
    if (fifo_valid === 1'b1 && fifo_take) begin
      seq = int'(fifo_data[127:96]);
      reads++;
      if (fifo_data !== make_beat(seq)) fail($sformatf("beat %0d read with its slots changed: %h", seq, fifo_data[127:0]));
      while (written_seq.size() > 0 && written_seq[0] != seq) begin
        if (written_epoch[0] == epoch)
          fail($sformatf("beat %0d lost without a reset before beat %0d", written_seq[0], seq));
        lost++;
        void'(written_seq.pop_front());
        void'(written_epoch.pop_front());
      end
      if (written_seq.size() == 0) fail($sformatf("beat %0d read, which was not written in this order", seq));
      else begin
        void'(written_seq.pop_front());
        void'(written_epoch.pop_front());
      end
    end
  end

  // STEPS
  task automatic start_up();
    link_rst = 1'b1;
    core_rst = 1'b1;
    repeat (20) @(posedge clk_link);
    link_rst <= 1'b0;
    repeat (4) @(posedge clk_core);
    core_rst <= 1'b0;
    wait_ready(400);
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (in_ready !== 1'b1 && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (in_ready !== 1'b1) fail($sformatf("in_ready still low %0d link cycles after the resets", limit));
  endtask

  // A link reset, then a core reset at the core edge after the link side has dropped its
  // request while the core side still acknowledges (link side in DROP, core side in ACK).
  // The core side leaves ACK at the next core edge, and a link edge within the skew after it
  // sees the acknowledge gone before core_wait has come.
  task automatic test_flush();
    int waited;
    fifo_take <= 1'b1;
    start_up();
    core_step = -1.0;
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      repeat (20 + round) @(posedge clk_link);
      link_rst <= 1'b1;
      repeat (RESET_CYCLES) @(posedge clk_link);
      link_rst <= 1'b0;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (!(flush_req === 1'b0 && flush_ack === 1'b1) && waited < 200);
      if (waited >= 200) begin
        fail("the flush never reached the core side's acknowledge with the link side's request dropped");
        break;
      end
      core_step = -1.0;
      core_rst <= 1'b1;
      repeat (RESET_CYCLES) @(posedge clk_core);
      core_rst <= 1'b0;
      wait_ready(400);
    end
    $display("RESULT flush: %0d rounds, %0d link edges within %0.3f ns after the core side's step, %0d rises of in_ready in a core reset",
             FLUSH_ROUNDS, window_hits, flush_skew, ready_rises);
    if (window_hits == 0) fail("no link edge fell within the skew after the core side's step");
  endtask

  // The FIFO stays near full: the link side offers a beat in every cycle, and the core side
  // takes bursts of one to four beats, read back to back, after pauses of up to 90 cycles.
  // The slow half of the pointer's bits changes after half the run.
  task automatic test_read_pointer();
    int seed_state = seed * 7919 + 17;
    start_up();
    for (int cycles = 0; cycles < POINTER_CYCLES; ) begin
      int pause;
      int burst;
      seed_state = seed_state * 1103515245 + 12345;
      pause = int'((seed_state >>> 8) & 32'h7FFF) % 91;
      seed_state = seed_state * 1103515245 + 12345;
      burst = 1 + int'((seed_state >>> 8) & 32'h7FFF) % 4;
      fifo_take <= 1'b0;
      repeat (pause) @(posedge clk_core);
      fifo_take <= 1'b1;
      repeat (burst) @(posedge clk_core);
      cycles += pause + burst;
      if (cycles > POINTER_CYCLES / 2) slow_bits = 7'b0101010;
    end
    fifo_take <= 1'b1;
    repeat (200) @(posedge clk_core);
    $display("RESULT read pointer: spread %0.3f ns, %0d samples, %0d not a value the core side held, %0d ahead of it, at most %0d of %0d entries used",
             read_spread, samples, incoherent, ahead, most_used, DEPTH);
    if (samples < POINTER_CYCLES / 4) fail($sformatf("only %0d samples of the read pointer judged", samples));
    if (most_used < DEPTH) fail($sformatf("the FIFO never filled, at most %0d entries used", most_used));
  endtask

  // MAIN
  initial begin
    #(0.001);
    fork
      begin
        #(60000.0);
        fail("watchdog: the run did not finish");
      end
      begin
        case (test_name)
          "flush": test_flush();
          "read_pointer": test_read_pointer();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
    join_any
    $display("RUN %s seed %0d: %0d beats accepted, %0d written, %0d read, %0d dropped by resets", test_name, seed,
             accepted, writes, reads, lost);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
