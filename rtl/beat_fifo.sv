// Two-clock beat FIFO of 64 x 512 bits with its core-side output register.
module beat_fifo
  import buteo_pkg::*;
(
  input  logic         clk_link,
  input  logic         clk_core,
  input  logic         rst,
  input  logic         test_en,

  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [511:0] write_data,
  input  logic [6:0]   write_ptr_gray,
  input  logic         flush_req,
  output logic [6:0]   read_ptr_gray,
  output logic         flush_ack,
  output logic         core_wait,

  output logic         fifo_valid,
  output logic [511:0] fifo_data,
  input  logic         fifo_take,
  output logic         link_up,

  input  logic [255:0] draining_kept,   // drain bits that outlast this cycle's release
  output logic [3:0]   fifo_draining    // drain bit of each L0 slot's flow, NAKs of the last two cycles aside
);

  // Bit 1 tells the link side that the core side waits for a flush, bit 0
  // acknowledges a flush request. The codes form a Gray cycle.
  typedef enum logic [1:0] {
    RUN      = 2'b00,
    ACK      = 2'b01,
    STOP_ACK = 2'b11,
    STOP     = 2'b10
  } core_state_e;

  core_state_e state;
  core_state_e state_next;

  logic [6:0]   write_ptr_sync;
  logic         req_sync;
  logic         running;
  logic         ptr_clear;

  logic [6:0]   read_ptr;
  logic [6:0]   read_ptr_next;
  logic         empty;
  logic         issue;
  logic         read_pending;
  logic [511:0] read_beat;

  logic [1:0]   held;
  logic         take;
  logic         head_valid;
  logic         skid1_valid;
  logic         skid2_valid;
  logic [511:0] skid1_data;
  logic [511:0] skid2_data;
  logic         head_load;
  logic         skid1_load;
  logic         skid2_load;
  logic         head_clk;
  logic         skid1_clk;
  logic         skid2_clk;
  logic         after0;
  logic         after1;
  logic         after2;

  // CROSSINGS
  sync_2ff #(.WIDTH(7)) u_sync_write_ptr (
    .clk(clk_core),
    .d  (write_ptr_gray),
    .q  (write_ptr_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_flush_req (
    .clk(clk_core),
    .d  (flush_req),
    .q  (req_sync)
  );

  // FLUSH HANDSHAKE
  // A core reset parks the state in STOP. Both bits cross in one
  // synchronizer, so every step changes one bit, and the state passes
  // through STOP_ACK between STOP and ACK in either direction. A direct step
  // would let the link side sample RUN in between. The read pointer is
  // cleared when the acknowledge rises, which is the only time the link side
  // has stopped looking at it.
  always_comb begin
    state_next = state;
    case (state)
      STOP:     if (req_sync) state_next = STOP_ACK;
      STOP_ACK: state_next = ACK;
      ACK:      if (!req_sync) state_next = RUN;
      default:  if (req_sync) state_next = ACK;
    endcase
    if (rst) begin
      state_next = (state == ACK) ? STOP_ACK : STOP;
    end
  end

  always_ff @(posedge clk_core) begin
    state <= state_next;
  end

  assign core_wait = state[1];
  assign flush_ack = state[0];
  assign running = (state == RUN) && !rst;
  assign link_up = (state == RUN);
  assign ptr_clear = !flush_ack && state_next[0];

  // READ POINTER
  // Every held or requested beat is counted, so a read is issued only when
  // the output stage has room for it whatever dispatch takes.
  assign empty = (read_ptr_gray == write_ptr_sync);
  assign issue = running && !empty && (held != 2'd3);
  assign read_ptr_next = read_ptr + 7'd1;

  always_ff @(posedge clk_core) begin
    if (ptr_clear) begin
      read_ptr <= '0;
      read_ptr_gray <= '0;
    end else if (issue) begin
      read_ptr <= read_ptr_next;
      read_ptr_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // MEMORY
  for (genvar i = 0; i < 8; i++) begin : gen_bank
    sram_regfile #(
      .DEPTH (64),
      .ADDR_W(6)
    ) u_sram (
      .write_clk   (clk_link),
      .write_enable(write_enable),
      .write_addr  (write_addr),
      .write_data  (write_data[64 * i +: 64]),
      .write_mask  ({64{1'b1}}),
      .read_clk    (clk_core),
      .read_enable (issue),
      .read_addr   (read_ptr[5:0]),
      .read_data   (read_beat[64 * i +: 64])
    );
  end

  // OUTPUT STAGE
  // The head register is L0. Two skid registers catch the beats read while
  // dispatch holds the head, so reads never wait on fifo_take.
  assign take = fifo_take && head_valid;
  assign after0 = take ? skid1_valid : head_valid;
  assign after1 = take ? skid2_valid : skid1_valid;
  assign after2 = take ? 1'b0 : skid2_valid;

  always_ff @(posedge clk_core) begin
    if (!running) begin
      read_pending <= 1'b0;
      held <= '0;
      head_valid <= 1'b0;
      skid1_valid <= 1'b0;
      skid2_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      held <= held + {1'b0, issue} - {1'b0, take};
      head_valid <= after0 | read_pending;
      skid1_valid <= after1 | (read_pending & after0);
      skid2_valid <= after2 | (read_pending & after1);
    end
  end

  assign head_load = take ? (skid1_valid | read_pending) : (!head_valid & read_pending);
  assign skid1_load = take ? (skid2_valid | (read_pending & skid1_valid)) : (read_pending & head_valid & !skid1_valid);
  assign skid2_load = read_pending & (take ? skid2_valid : (skid1_valid & !skid2_valid));

  clock_gate u_gate_head (
    .clk      (clk_core),
    .enable   (head_load),
    .test_en  (test_en),
    .gated_clk(head_clk)
  );

  clock_gate u_gate_skid1 (
    .clk      (clk_core),
    .enable   (skid1_load),
    .test_en  (test_en),
    .gated_clk(skid1_clk)
  );

  clock_gate u_gate_skid2 (
    .clk      (clk_core),
    .enable   (skid2_load),
    .test_en  (test_en),
    .gated_clk(skid2_clk)
  );

  always_ff @(posedge head_clk) begin
    fifo_data <= (take && skid1_valid) ? skid1_data : read_beat;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_data <= (take && skid2_valid) ? skid2_data : read_beat;
  end

  always_ff @(posedge skid2_clk) begin
    skid2_data <= read_beat;
  end

  assign fifo_valid = head_valid;

  // DRAIN BITS
  // The flows of the next L0 beat are looked up one cycle ahead, so dispatch reads their
  // drain bits from a register. Each source of the next beat is looked up on its own and
  // fifo_take picks at the end, which keeps the macro output to the lookup alone.
  logic [SLOTS-1:0] read_drain;
  logic [SLOTS-1:0] skid_drain;
  logic [SLOTS-1:0] head_drain;
  logic             use_read;
  logic             use_skid;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      read_drain[k] = drain_of(read_beat[SLOT_W * k + FLOW_LSB +: FLOW_W], draining_kept);
      skid_drain[k] = drain_of(skid1_data[SLOT_W * k + FLOW_LSB +: FLOW_W], draining_kept);
      head_drain[k] = drain_of(fifo_data[SLOT_W * k + FLOW_LSB +: FLOW_W], draining_kept);
    end
  end

  assign use_skid = take && skid1_valid;
  assign use_read = take ? !skid1_valid : (!head_valid && read_pending);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      fifo_draining <= '0;
    end else if (use_read) begin
      fifo_draining <= read_drain;
    end else if (use_skid) begin
      fifo_draining <= skid_drain;
    end else begin
      fifo_draining <= head_drain;
    end
  end

endmodule
