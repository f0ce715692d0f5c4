// The egress against release 1.4's egress on the same inputs, compared at the ports.
module egress_output_env
  import buteo_pkg::*;
#(
  // One lane keeps the induction short: two lanes did not finish in 10
  // minutes and four took 7. The output stage only widens with LANES.
  parameter int LANES = 1
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  test_en,
  input lane_out_t [LANES-1:0] lane_head,
  input logic [LANES-1:0]      lane_drop,
  input logic                  beat_issue,
  input logic                  out_ready
);

  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // ENVIRONMENT
  // Heads, drops, beat_issue and out_ready are free. The credit rule of
  // dispatch is not assumed, because both copies overrun their buffers alike.
  reset_first: assume property (@(posedge clk) !init || rst);

  // Held at every step, since the gate latches see test_en between clock edges too.
  always_comb begin
    functional_mode: assume (!test_en);
  end

  // BOTH OUTPUT STAGES
  logic              credit_ok;
  logic [5:0]        retire_count;
  logic              out_valid;
  logic [BEAT_W-1:0] out_data;
  logic              reference_credit_ok;
  logic [5:0]        reference_retire_count;
  logic              reference_out_valid;
  logic [BEAT_W-1:0] reference_out_data;

  egress #(
    .LANES(LANES)
  ) u_egress (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .lane_head   (lane_head),
    .lane_drop   (lane_drop),
    .beat_issue  (beat_issue),
    .credit_ok   (credit_ok),
    .retire_count(retire_count),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  egress_ready_gated #(
    .LANES(LANES)
  ) u_reference (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .lane_head   (lane_head),
    .lane_drop   (lane_drop),
    .beat_issue  (beat_issue),
    .credit_ok   (reference_credit_ok),
    .retire_count(reference_retire_count),
    .out_valid   (reference_out_valid),
    .out_ready   (out_ready),
    .out_data    (reference_out_data)
  );

  // PORTS AGREE
  // Checked at every step from the first reset edge on. The data flops are
  // not reset, so out_data is compared only while out_valid is high.
  always_comb begin
    if (!init) begin
      same_out_valid: assert (out_valid == reference_out_valid);
      same_out_data: assert (!out_valid || out_data == reference_out_data);
      same_credit_ok: assert (credit_ok == reference_credit_ok);
      same_retire_count: assert (retire_count == reference_retire_count);
    end
  end

  // INTERNAL INVARIANTS
  // The port checks alone are not inductive, so these are asserted as well
  // and the induction rests on them. The copies differ only in the output
  // register. Every other register equals its twin wherever it holds a beat
  // that can still reach the ports, and elsewhere the unreset flops keep
  // their own power-up values.
  localparam int ENTRIES = 8;         // the output buffer's depth

  logic [3:0]         occupancy;
  logic [ENTRIES-1:0] in_buffer;
  logic [ENTRIES-1:0] entry_empty_match;
  logic [ENTRIES-1:0] entry_data_match;
  logic [LANES-1:0]   slot_match;

  always_comb begin
    occupancy = u_egress.write_ptr - u_egress.read_ptr;
    for (int j = 0; j < ENTRIES; j++) begin
      in_buffer[j] = {1'b0, 3'(j) - u_egress.read_ptr[2:0]} < occupancy;
      entry_empty_match[j] = !in_buffer[j] || u_egress.entry_empty[j] == u_reference.entry_empty[j];
      entry_data_match[j] = !in_buffer[j] || u_egress.entry_empty[j]
        || u_egress.entry_data[j] == u_reference.entry_data[j];
    end
    for (int i = 0; i < LANES; i++) begin
      slot_match[i] = !u_egress.l6_valid[i] || u_egress.l6_slot[i] == u_reference.l6_slot[i];
    end
  end

  always_comb begin
    if (!init) begin
      same_l6: assert (u_egress.l6_valid == u_reference.l6_valid && u_egress.l6_beat == u_reference.l6_beat
        && slot_match == '1);
      same_l7: assert (u_egress.l7_beat == u_reference.l7_beat && u_egress.l7_empty == u_reference.l7_empty
        && (u_egress.l7_empty || u_egress.l7_data == u_reference.l7_data));
      same_pointers: assert (u_egress.write_ptr == u_reference.write_ptr
        && u_egress.read_ptr == u_reference.read_ptr);
      same_entries: assert (entry_empty_match == '1 && entry_data_match == '1);
      same_credit_count: assert (u_egress.credit_count == u_reference.credit_count);
    end
  end

endmodule
