// Register ring node with the ring side of the register access handshake.
module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        ring_in_valid,
  input  logic [39:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [39:0] ring_out_data,

  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_data,
  output logic        ring_reset,
  input  logic        ack_toggle,
  input  logic        resp_done,
  input  logic [15:0] resp_data
);

  typedef enum logic [1:0] {
    IDLE = 2'b00,
    WAIT = 2'b01,
    SEND = 2'b10
  } node_state_e;

  node_state_e state;

  logic [5:0]  in_hop;
  logic        in_response;
  logic        in_write;
  logic [6:0]  in_addr;
  logic        for_node;
  logic        take;
  logic        reject;
  logic        send;
  logic        complete;

  logic        ack_sync;

  logic        answer_done;
  logic [15:0] answer_data;
  logic        request_clk;
  logic        answer_clk;

  logic        out_valid_next;
  logic [39:0] out_data_next;

  // CROSSINGS
  sync_2ff #(.WIDTH(1)) u_sync_core (
    .clk(clk),
    .d  (ack_toggle),
    .q  (ack_sync)
  );

  always_ff @(posedge clk) begin
    ring_reset <= rst;
  end

  // FRAME DECODE
  assign in_hop = ring_in_data[39:34];
  assign in_response = ring_in_data[33];
  assign in_write = ring_in_data[32];
  assign in_addr = ring_in_data[30:24];
  assign for_node = ring_in_valid && !in_response && (in_hop == 6'd0);

  // The reset flag also holds off a request in the first cycle after the
  // reset, so the toggle and the flag never change at the same edge.
  assign take = for_node && (state == IDLE) && !rst && !ring_reset;
  assign reject = for_node && (state != IDLE);
  assign send = !ring_in_valid && (state == SEND);
  assign complete = (state == WAIT) && (ack_sync == req_toggle);

  // ACCESS STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (take) state <= WAIT;
        WAIT: if (complete) state <= SEND;
        SEND: if (send) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // REQUEST TOGGLE
  // The toggle is cleared only while both rst and the reset flag are high.
  // It therefore settles one cycle after the flag rises and one cycle before
  // the flag falls, and the core, which copies the toggle while it sees the
  // flag, never samples the two bits changing together.
  always_ff @(posedge clk) begin
    if (take) begin
      req_toggle <= !req_toggle;
    end else if (rst && ring_reset) begin
      req_toggle <= 1'b0;
    end
  end

  // The request fields stay unchanged until the next request is taken.
  clock_gate u_gate_request (
    .clk      (clk),
    .enable   (take),
    .test_en  (test_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= in_write;
    req_addr <= in_addr;
    req_data <= ring_in_data[15:0];
  end

  // ANSWER
  // The core holds its response fields from its acknowledge until the next
  // request, so they are stable when the synchronized toggle arrives.
  clock_gate u_gate_answer (
    .clk      (clk),
    .enable   (complete),
    .test_en  (test_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_done <= resp_done;
    answer_data <= resp_data;
  end

  // OUTPUT FRAME
  always_comb begin
    out_valid_next = 1'b0;
    out_data_next = '0;
    if (reject) begin
      out_valid_next = 1'b1;
      out_data_next = {6'd0, 1'b1, in_write, 1'b0, in_addr, 8'd0, 16'd0};
    end else if (for_node) begin
      out_valid_next = 1'b0;
    end else if (ring_in_valid && in_response) begin
      out_valid_next = 1'b1;
      out_data_next = ring_in_data;
    end else if (ring_in_valid) begin
      out_valid_next = 1'b1;
      out_data_next = {in_hop - 6'd1, ring_in_data[33:0]};
    end else if (send) begin
      out_valid_next = 1'b1;
      out_data_next = {6'd0, 1'b1, req_write, answer_done, req_addr, 8'd0, answer_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_data_next;
    end
  end

endmodule
