`timescale 1ns/1ps

module csr_crossing_tb #(
  parameter int ANSWER_SKEW_PS = 600,  // delay of one response data bit to the ring node, under the 709 ps bound
  parameter int SKEW_BIT = 2           // a bit that is 1 in the ID value
);

  localparam int STEPS = 24;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_ERRORS = 30;
  localparam logic [6:0] ADDR_ID = 7'h04;
  localparam logic [15:0] ID_VALUE = 16'hB714;

  // PORTS OF THE TWO UNITS
  logic        clk_core = 0;
  logic        clk_ring = 0;
  logic        core_rst = 1;
  logic        ring_rst = 1;
  logic        ring_in_valid = 0;
  logic [39:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [39:0] ring_out_data;
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_data;
  logic        ring_reset;
  logic        ack_toggle;
  logic        resp_done;
  logic [15:0] resp_data;
  logic        core_reset;
  logic        table_req;
  logic        table_write;

  // Response fields as the ring node's registers see them
  logic [15:0] resp_data_at_ring;

  csr u_csr (
    .clk          (clk_core),
    .rst          (core_rst),
    .test_en      (1'b0),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ring_reset   (ring_reset),
    .ack_toggle   (ack_toggle),
    .resp_done    (resp_done),
    .resp_data    (resp_data),
    .core_reset   (core_reset),
    .enable       (),
    .health_ready (1'b1),
    .pending_count(3'd0),
    .link_up      (1'b1),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_upper  (),
    .table_dest   (),
    .table_data   (),
    .table_grant  (table_req),
    .write_done   (1'b0),
    .read_valid   (1'b0),
    .read_data    ('0),
    .drop_new     ('0),
    .drop_resend  ('0),
    .nak_accepted (1'b0),
    .event_retired(1'b0),
    .queue_high   (1'b0)
  );

  ring_node u_ring_node (
    .clk           (clk_ring),
    .rst           (ring_rst),
    .test_en       (1'b0),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .ring_reset    (ring_reset),
    .ack_toggle    (ack_toggle),
    .resp_done     (resp_done),
    .resp_data     (resp_data_at_ring),
    .core_reset    (core_reset)
  );

  // CROSSING DELAY
  // One data bit reaches the ring node late, with transport delay. The other bits and the
  // toggles arrive at once.
  for (genvar i = 0; i < 16; i++) begin : g_data_bit
    if (i == SKEW_BIT) begin : g_late
      always @(resp_data[i]) resp_data_at_ring[i] <= #(ANSWER_SKEW_PS / 1000.0) resp_data[i];
    end else begin : g_now
      always @(resp_data[i]) resp_data_at_ring[i] <= resp_data[i];
    end
  end

  // RUN STATE
  int          seed = 1;
  int          errors = 0;
  int          requests = 0;
  int          answers = 0;
  int          acknowledges = 0;
  int          mixed = 0;
  logic        acked_toggle;
  logic        acked_done;
  logic [15:0] acked_data;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    real phase;
    void'($value$plusargs("seed=%d", seed));
    phase = 0.05 + 0.013 * (seed % 37);
    fork
      begin
        #(phase);
        forever #(0.709 / 2.0) clk_core = ~clk_core;
      end
      begin
        #(phase * 2.3 + 0.37);
        forever #(2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // ACKNOWLEDGED ANSWER
  // The fields as the core side left them at the edge of its last acknowledge toggle
  always @(posedge clk_core) begin
    #(0.001);
    if (ack_toggle !== acked_toggle && !$isunknown(ack_toggle)) begin
      acked_toggle = ack_toggle;
      acked_done = resp_done;
      acked_data = resp_data;
      acknowledges++;
    end
  end

  // RESPONSES
  // The ring node must send the answer that the core side acknowledged, unchanged
  always @(posedge clk_ring) begin
    if (!ring_rst && ring_out_valid === 1'b1 && ring_out_data[33] === 1'b1) begin
      answers++;
      if (ring_out_data[31] !== acked_done || ring_out_data[15:0] !== acked_data) begin
        if (ring_out_data[15:0] !== 16'h0000 && ring_out_data[15:0] !== acked_data) mixed++;
        fail($sformatf("ring node sent done %b data %h, but the core side acknowledged done %b data %h",
                       ring_out_data[31], ring_out_data[15:0], acked_done, acked_data));
      end
      if (ring_out_data[30:24] !== ADDR_ID) fail($sformatf("response to address %h", ring_out_data[30:24]));
    end
  end

  // STEPS
  // A read of ID, and a core reset that the synchronized reset brings step core cycles after
  // the core side's acknowledge, sweeping the time at which the ring node takes the answer
  task automatic read_with_reset(int step);
    int earlier = acknowledges;
    int waited = 0;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {6'd0, 1'b0, 1'b0, 1'b0, ADDR_ID, 8'd0, 16'd0};
    requests++;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    while (acknowledges == earlier && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (acknowledges == earlier) fail("the core side never acknowledged a read of ID");
    else if (acked_done !== 1'b1 || acked_data !== ID_VALUE)
      fail($sformatf("read of ID acknowledged with done %b data %h", acked_done, acked_data));
    repeat (step) @(posedge clk_core);
    core_rst <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    core_rst <= 1'b0;
    waited = 0;
    while (answers < requests && waited < 40) begin
      @(posedge clk_ring);
      waited++;
    end
    if (answers < requests) fail("no response from the ring node");
    repeat (4) @(posedge clk_ring);
  endtask

  // MAIN
  initial begin
    #(0.001);
    repeat (20) @(posedge clk_ring);
    ring_rst <= 1'b0;
    core_rst <= 1'b0;
    repeat (8) @(posedge clk_ring);
    fork
      begin
        #(20000.0);
        fail("watchdog: the run did not finish");
      end
      for (int step = 0; step < STEPS; step++) read_with_reset(step);
    join_any
    $display("RESULT answer: %0d reads of ID, %0d responses, %0d acknowledges, data bit %0d %0d ps late, %0d responses mixing the answer and cleared fields",
             requests, answers, acknowledges, SKEW_BIT, ANSWER_SKEW_PS, mixed);
    $display("RUN answer seed %0d: %0d core resets swept over the response crossing", seed, STEPS);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
