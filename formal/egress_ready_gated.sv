// Release 1.4's egress, whose output gates took out_ready, with the skip rule of release 2.1, kept as the proof's reference.
module egress_ready_gated
  import buteo_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  lane_out_t [LANES-1:0] lane_head,
  input  logic [LANES-1:0]      lane_drop,      // L5 drop_new or drop_resend of each lane
  input  logic                  beat_issue,     // dispatch takes a credit this cycle
  output logic                  credit_ok,
  output logic [5:0]            retire_count,   // beats sent on out_* or discarded without a head

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_W-1:0]     out_data
);

  // Nine credits cover the loop from the dispatch decision to the credit seen again by dispatch.
  localparam int CREDITS = 9;
  localparam int ENTRIES = CREDITS - 1;
  localparam int PTR_W = $clog2(ENTRIES);
  localparam int DATA_W = LANES * SLOT_W;

  // L6 RETURN REGISTER
  logic [LANES-1:0]             l6_valid;
  logic                         l6_beat;
  logic [LANES-1:0][SLOT_W-1:0] l6_slot;
  logic [LANES-1:0]             l6_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      l6_valid <= '0;
      l6_beat <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        l6_valid[i] <= lane_head[i].valid;
      end
      l6_beat <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_head[i].valid || lane_drop[i]) begin
          l6_beat <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_l6
    clock_gate u_gate (
      .clk      (clk),
      .enable   (lane_head[i].valid),
      .test_en  (test_en),
      .gated_clk(l6_clk[i])
    );

    logic [SLOT_W-1:0] slot_q;

    always_ff @(posedge l6_clk[i]) begin
      slot_q <= lane_head[i].slot;
    end

    assign l6_slot[i] = slot_q;
  end

  // L7 EGRESS REGISTER
  logic                         l7_beat;
  logic                         l7_empty;
  logic [LANES-1:0][SLOT_W-1:0] l7_data;
  logic [LANES-1:0][SLOT_W-1:0] l7_next;
  logic                         l7_clk;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      l7_next[i] = l6_valid[i] ? l6_slot[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l7_beat <= 1'b0;
      l7_empty <= 1'b1;
    end else begin
      l7_beat <= l6_beat;
      l7_empty <= l6_valid == '0;
    end
  end

  clock_gate u_l7_gate (
    .clk      (clk),
    .enable   (l6_valid != '0),
    .test_en  (test_en),
    .gated_clk(l7_clk)
  );

  always_ff @(posedge l7_clk) begin
    l7_data <= l7_next;
  end

  // OUTPUT BUFFER
  logic [ENTRIES-1:0][DATA_W-1:0] entry_data;
  logic [ENTRIES-1:0]             entry_empty;   // a beat whose heads were all dropped
  logic [ENTRIES-1:0]             entry_clk;
  logic [PTR_W:0]                 write_ptr;
  logic [PTR_W:0]                 read_ptr;
  logic                           buffered;
  logic                           head_valid;
  logic                           head_empty;
  logic [DATA_W-1:0]              head_data;
  logic                           load;
  logic                           skip;
  logic                           transfer;

  assign buffered = write_ptr != read_ptr;
  assign head_valid = buffered || l7_beat;
  assign head_empty = buffered ? entry_empty[read_ptr[PTR_W-1:0]] : l7_empty;
  assign head_data = buffered ? entry_data[read_ptr[PTR_W-1:0]] : l7_data;

  // Beats without a head keep their place, so retire_count stays in issue order. An empty
  // beat is skipped only when the output register is free or being taken.
  logic head_go;

  assign head_go = head_valid && !head_empty;
  assign skip = head_valid && head_empty && (!out_valid || out_ready);
  assign load = head_go && (!out_valid || out_ready);
  assign transfer = out_valid && out_ready;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    clock_gate u_gate (
      .clk      (clk),
      .enable   (l7_beat && !l7_empty && write_ptr[PTR_W-1:0] == PTR_W'(j)),
      .test_en  (test_en),
      .gated_clk(entry_clk[j])
    );

    logic [DATA_W-1:0] data_q;

    always_ff @(posedge entry_clk[j]) begin
      data_q <= l7_data;
    end

    assign entry_data[j] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (l7_beat) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (load || skip) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l7_beat) begin
      entry_empty[write_ptr[PTR_W-1:0]] <= l7_empty;
    end
  end

  // OUTPUT REGISTER
  // out_ready comes straight from the pin into the gate enables, so the next beat loads at
  // the edge that takes this one. One leaf gate per 32 bits sits beside its flops, so its
  // clock arrives close to theirs and the enable keeps the whole port budget.
  localparam int GATE_W = 32;
  localparam int GATES = DATA_W / GATE_W;

  logic [DATA_W-1:0] out_slots;
  logic [GATES-1:0]  out_clk;

  for (genvar g = 0; g < GATES; g++) begin : g_out
    clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .test_en  (test_en),
      .gated_clk(out_clk[g])
    );

    logic [GATE_W-1:0] data_q;

    always_ff @(posedge out_clk[g]) begin
      data_q <= head_data[GATE_W * g +: GATE_W];
    end

    assign out_slots[GATE_W * g +: GATE_W] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
    end
  end

  assign out_data = BEAT_W'(out_slots);

  // CREDITS
  // A transfer and the skip of an empty beat behind it can retire two beats in one cycle.
  // Every count a cycle can give is formed from the registers, and the late selects
  // (skip, beat_issue, then out_ready) pick one at the end.
  logic [3:0] credit_count;
  logic [3:0] credit_less;
  logic [3:0] credit_more;
  logic [3:0] credit_more2;
  logic [3:0] credit_stay;
  logic [3:0] credit_sent;
  logic       credit_stay_ok;
  logic       credit_sent_ok;
  logic [5:0] retire_more;
  logic [5:0] retire_more2;
  logic [5:0] retire_stay;
  logic [5:0] retire_sent;

  assign credit_less = credit_count - 4'd1;
  assign credit_more = credit_count + 4'd1;
  assign credit_more2 = credit_count + 4'd2;

  always_comb begin
    case ({skip, beat_issue})
      2'b00: begin
        credit_stay = credit_count;
        credit_stay_ok = credit_count != '0;
        credit_sent = credit_more;
        credit_sent_ok = credit_more != '0;
      end
      2'b01: begin
        credit_stay = credit_less;
        credit_stay_ok = credit_less != '0;
        credit_sent = credit_count;
        credit_sent_ok = credit_count != '0;
      end
      2'b10: begin
        credit_stay = credit_more;
        credit_stay_ok = credit_more != '0;
        credit_sent = credit_more2;
        credit_sent_ok = credit_more2 != '0;
      end
      default: begin
        credit_stay = credit_count;
        credit_stay_ok = credit_count != '0;
        credit_sent = credit_more;
        credit_sent_ok = credit_more != '0;
      end
    endcase
  end

  assign retire_more = retire_count + 6'd1;
  assign retire_more2 = retire_count + 6'd2;
  assign retire_stay = skip ? retire_more : retire_count;
  assign retire_sent = skip ? retire_more2 : retire_more;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 4'(CREDITS);
      credit_ok <= 1'b1;
      retire_count <= '0;
    end else if (transfer) begin
      credit_count <= credit_sent;
      credit_ok <= credit_sent_ok;
      retire_count <= retire_sent;
    end else begin
      credit_count <= credit_stay;
      credit_ok <= credit_stay_ok;
      retire_count <= retire_stay;
    end
  end

endmodule
