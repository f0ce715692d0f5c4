`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real LINK_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam int RESET_CYCLES = 16;
  localparam int DESTS = 8;

  localparam logic [6:0] REG_CTRL = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_ROUTE_DEST = 7'h02;
  localparam logic [6:0] REG_ROUTE_CMD = 7'h03;
  localparam logic [6:0] REG_ID = 7'h04;
  localparam logic [6:0] REG_ROUTE_DATA = 7'h08;

  // PORTS
  logic         clk_core = 0;
  logic         clk_link = 0;
  logic         clk_ring = 0;
  logic         scan_clk = 0;
  logic         rst_core_n = 0;
  logic         rst_link_n = 0;
  logic         rst_ring_n = 0;
  logic         in_valid = 0;
  wire          in_ready;
  logic [511:0] in_data = '0;
  wire          out_valid;
  logic         out_ready = 0;
  wire  [511:0] out_data;
  logic         nak_valid = 0;
  wire          nak_ready;
  logic [127:0] nak_data = '0;
  logic         evt_valid = 0;
  wire          evt_ready;
  logic [47:0]  evt_prefix = '0;
  logic [3:0]   evt_len = '0;
  logic         ring_in_valid = 0;
  logic [39:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [39:0]  ring_out_data;
  wire  [7:0]   scan_out;

  buteo_rte dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .rst_ring_n    (rst_ring_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .nak_valid     (nak_valid),
    .nak_ready     (nak_ready),
    .nak_data      (nak_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_prefix    (evt_prefix),
    .evt_len       (evt_len),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    #(0.05);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.21);
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #(0.47);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  always #(5.0) scan_clk = ~scan_clk;

  // RANDOM NUMBERS
  logic [31:0] state = 32'h3C6E_F372;

  function automatic logic [31:0] random_word();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(int percent);
    return random_word() % 100 < 32'(percent);
  endfunction

  // UNKNOWN MONITOR
  // Every control output is sampled at each edge of its clock, through the
  // later resets too.
  localparam int OUTPUTS = 7;
  string names[OUTPUTS] = '{"in_ready", "out_valid", "nak_ready", "evt_ready", "ring_out_valid",
                            "out_data_when_valid", "ring_out_data_when_valid"};
  int    samples[OUTPUTS];
  int    unknown[OUTPUTS];
  real   first_unknown[OUTPUTS];
  bit    armed = 0;

  function automatic void sample(int index, logic [511:0] value, bit counted);
    if (!armed || !counted) return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("XPROP unknown %s at %0.3f ns: %h", names[index], $realtime, value);
      end
      unknown[index]++;
    end
  endfunction

  always @(posedge clk_link) sample(0, 512'(in_ready), 1);

  always @(posedge clk_core) begin
    sample(1, 512'(out_valid), 1);
    sample(2, 512'(nak_ready), 1);
    sample(3, 512'(evt_ready), 1);
    sample(5, out_data, out_valid === 1'b1);
  end

  always @(posedge clk_ring) begin
    sample(4, 512'(ring_out_valid), 1);
    sample(6, 512'(ring_out_data), ring_out_valid === 1'b1);
  end

  // ROUTES
  int          dest_pool[DESTS];
  logic [63:0] stacks[DESTS];

  function automatic logic [63:0] make_stack(int hops);
    logic [63:0] stack;
    stack = {random_word(), random_word()};
    stack[51:48] = 4'(hops);
    for (int i = hops; i < 8; i++) stack[6 * i +: 6] = '0;
    return stack;
  endfunction

  // REGISTER RING
  // A request for this node has hop 0. The answer comes back as a response
  // frame with the request's address, in a ring cycle with no input frame.
  bit          ring_busy = 0;
  int          ring_answers = 0;
  int          ring_timeouts = 0;

  task automatic ring_access(bit write, logic [6:0] address, logic [15:0] data, output logic [15:0] result);
    logic [39:0] frame;
    int          waited;
    frame = '0;
    frame[32] = write;
    frame[30:24] = address;
    frame[15:0] = data;
    result = 'x;
    @(negedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= frame;
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    waited = 0;
    while (waited < 400) begin
      @(posedge clk_ring);
      waited++;
      if (ring_out_valid === 1'b1 && ring_out_data[33] === 1'b1 && ring_out_data[30:24] === address) begin
        result = ring_out_data[15:0];
        ring_answers++;
        return;
      end
    end
    ring_timeouts++;
    $display("XPROP phase no answer to the ring request at %0.3f ns, address %h", $realtime, address);
  endtask

  task automatic wait_ready();
    logic [15:0] status;
    repeat (40) begin
      ring_access(0, REG_STATUS, '0, status);
      if (status[0] === 1'b1) return;
    end
  endtask

  task automatic write_routes();
    logic [15:0] result;
    foreach (dest_pool[d]) begin
      logic [127:0] word;
      word[63:0] = stacks[d];
      word[127:64] = make_stack(1 + d % 3);
      for (int i = 0; i < 8; i++) ring_access(1, REG_ROUTE_DATA + 7'(i), word[16 * i +: 16], result);
      ring_access(1, REG_ROUTE_DEST, 16'(dest_pool[d]), result);
      ring_access(1, REG_ROUTE_CMD, 16'h0001, result);
    end
  endtask

  task automatic bring_up();
    logic [15:0] result;
    wait_ready();
    ring_access(0, REG_ID, '0, result);
    write_routes();
    ring_access(1, REG_CTRL, 16'h0001, result);
  endtask

  // LINK TRAFFIC
  bit traffic = 0;

  function automatic logic [511:0] make_beat();
    logic [511:0] beat;
    beat = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [127:0] head;
      if (!chance(75)) continue;
      head = {random_word(), random_word(), random_word(), random_word()};
      head[127] = 1'b1;
      head[73:64] = chance(80) ? 10'(dest_pool[random_word() % DESTS]) : 10'(random_word());
      beat[128 * slot +: 128] = head;
    end
    return beat;
  endfunction

  always @(negedge clk_link) begin
    if (in_valid && in_ready === 1'b1) in_valid <= 1'b0;
    if ((!in_valid || in_ready === 1'b1) && traffic && chance(60)) begin
      in_valid <= 1'b1;
      in_data <= make_beat();
    end
  end

  // CROSSBAR, NAKS AND EVENTS
  logic [127:0] nak_queue[$];
  int           taken_beats = 0;
  int           naks_sent = 0;

  always @(posedge clk_core) begin
    if (out_valid === 1'b1 && out_ready) begin
      taken_beats++;
      for (int slot = 0; slot < 4; slot++)
        if (out_data[128 * slot + 127] === 1'b1 && nak_queue.size() < 8 && chance(15))
          nak_queue.push_back(out_data[128 * slot +: 128]);
    end
  end

  always @(negedge clk_core) begin
    out_ready <= chance(70);
    if (nak_valid && nak_ready === 1'b1) begin
      nak_valid <= 1'b0;
      naks_sent++;
    end else if (!nak_valid && nak_queue.size() > 0 && traffic) begin
      nak_valid <= 1'b1;
      nak_data <= nak_queue.pop_front();
    end
    if (evt_valid && evt_ready === 1'b1) evt_valid <= 1'b0;
  end

  task automatic send_event(int dest_index, int length);
    @(negedge clk_core);
    evt_prefix <= stacks[dest_index][47:0];
    evt_len <= 4'(length);
    evt_valid <= 1'b1;
    @(negedge clk_core);
    while (evt_valid) @(negedge clk_core);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Reset pins follow their own clock edge, for at least the minimum length
  task automatic reset_domain(int which);
    case (which)
      0: begin
        @(negedge clk_core) rst_core_n = 0;
        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1;
      end
      1: begin
        @(negedge clk_link) rst_link_n = 0;
        repeat (RESET_CYCLES) @(negedge clk_link);
        rst_link_n = 1;
      end
      default: begin
        @(negedge clk_ring) rst_ring_n = 0;
        repeat (RESET_CYCLES) @(negedge clk_ring);
        rst_ring_n = 1;
      end
    endcase
  endtask

  // SEQUENCE
  initial begin
    int seed;
    logic [15:0] result;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = state ^ 32'(seed * 32'h9E37_79B9);
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end
    for (int d = 0; d < DESTS; d++) begin
      dest_pool[d] = int'(random_word() % 1024);
      stacks[d] = make_stack(1 + d % 4);
    end

    fork
      begin
        #(200000.0);
        $display("XPROP watchdog: the sequence did not finish");
        $finish;
      end
    join_none

    // Power-up reset of every domain. The outputs are checked from half-way
    // through it, once every reset synchronizer has passed the reset on.
    repeat (RESET_CYCLES / 2) @(negedge clk_ring);
    armed = 1;
    $display("XPROP phase outputs checked from %0.3f ns, in the power-up reset", $realtime);
    repeat (RESET_CYCLES / 2 + 4) @(negedge clk_ring);
    rst_core_n = 1;
    rst_link_n = 1;
    rst_ring_n = 1;
    $display("XPROP phase power-up reset released at %0.3f ns", $realtime);

    // A request in the first ring cycles after the pin rises meets the
    // synchronized reset and is not taken.
    repeat (4) @(posedge clk_ring);

    bring_up();
    traffic = 1;
    core_cycles(600);
    send_event(0, 1);
    core_cycles(400);
    send_event(1, 2);
    core_cycles(1500);
    $display("XPROP phase traffic, events and NAKs until %0.3f ns", $realtime);

    // Each reset alone in mid-traffic, then the block is brought up again
    reset_domain(0);
    $display("XPROP phase core reset released at %0.3f ns", $realtime);
    bring_up();
    core_cycles(800);
    reset_domain(1);
    $display("XPROP phase link reset released at %0.3f ns", $realtime);
    core_cycles(800);
    fork
      ring_access(0, REG_ID, '0, result);
      begin
        repeat (2) @(negedge clk_ring);
        reset_domain(2);
      end
    join
    $display("XPROP phase ring reset released at %0.3f ns", $realtime);
    ring_access(0, REG_ID, '0, result);
    traffic = 0;
    core_cycles(1500);

    $display("XPROP phase %0d beats taken, %0d NAKs, %0d ring answers, %0d ring requests unanswered",
             taken_beats, naks_sent, ring_answers, ring_timeouts);
    for (int i = 0; i < OUTPUTS; i++)
      $display("XPROP output %s samples %0d unknown %0d first %0.3f", names[i], samples[i], unknown[i], first_unknown[i]);
    $display("XPROP done");
    $finish;
  end

endmodule
