// Link-side beat intake: pin register, FIFO write pointer and flush handshake.
module ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,

  output logic         write_enable,
  output logic [5:0]   write_addr,
  output logic [511:0] write_data,
  output logic [6:0]   write_ptr_gray,
  output logic         flush_req,
  input  logic [6:0]   read_ptr_gray,
  input  logic         flush_ack,
  input  logic         core_wait
);

  // Bit 1 of the state is the flush request sent to the core side.
  typedef enum logic [1:0] {
    RUN  = 2'b00,
    DROP = 2'b01,
    REQ  = 2'b10,
    HOLD = 2'b11
  } link_state_e;

  link_state_e state;
  link_state_e state_next;

  logic         pin_valid;
  logic [511:0] pin_data;
  logic         pin_clk;
  logic         accept;
  logic         pin_write;

  logic [6:0]   write_ptr;
  logic [6:0]   write_ptr_next;
  logic         ptr_clear;

  logic [6:0]   read_ptr_sync;
  logic [6:0]   read_ptr_bin;
  logic [6:0]   read_ptr_decode;
  logic [1:0]   flush_sync;
  logic         ack_sync;
  logic         wait_sync;

  logic [6:0]   used;
  logic         room;

  // CROSSINGS
  sync_2ff #(.WIDTH(7)) u_sync_read_ptr (
    .clk(clk),
    .d  (read_ptr_gray),
    .q  (read_ptr_sync)
  );

  // The two bits are the core side's state, which changes one bit a step.
  sync_2ff #(.WIDTH(2)) u_sync_flush (
    .clk(clk),
    .d  ({flush_ack, core_wait}),
    .q  (flush_sync)
  );

  assign ack_sync = flush_sync[1];
  assign wait_sync = flush_sync[0];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_ptr_decode[i] = ^(read_ptr_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    read_ptr_bin <= read_ptr_decode;
  end

  // FLUSH HANDSHAKE
  // A link reset parks the state in REQ with the request raised. The write
  // pointer is cleared only once the core side acknowledges, so it never
  // moves while the core side samples it.
  always_comb begin
    state_next = state;
    case (state)
      REQ:  if (ack_sync) state_next = HOLD;
      HOLD: if (ack_sync && !wait_sync) state_next = DROP;
      DROP: if (!ack_sync) state_next = wait_sync ? REQ : RUN;
      default: if (wait_sync) state_next = REQ;
    endcase
    if (rst) begin
      state_next = REQ;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  assign flush_req = state[1];
  assign ptr_clear = (state == REQ) && (state_next == HOLD);

  // PIN REGISTER
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  clock_gate u_gate_pin (
    .clk      (clk),
    .enable   (accept),
    .test_en  (test_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= in_data;
  end

  // WRITE POINTER
  assign pin_write = pin_valid && (state == RUN);
  assign write_ptr_next = write_ptr + 7'd1;

  always_ff @(posedge clk) begin
    if (ptr_clear) begin
      write_ptr <= '0;
      write_ptr_gray <= '0;
    end else if (pin_write) begin
      write_ptr <= write_ptr_next;
      write_ptr_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  assign write_enable = pin_write;
  assign write_addr = write_ptr[5:0];
  assign write_data = pin_data;

  // READY
  // The beat in the pin register and a beat accepted now both hold an entry.
  assign used = write_ptr + {6'd0, pin_write} - read_ptr_bin;
  assign room = accept ? (used < 7'd63) : (used < 7'd64);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (state_next == RUN) && room;
    end
  end

endmodule
