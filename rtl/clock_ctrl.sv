// On-chip clock controller for one fast clock domain.
module clock_ctrl (
  input  logic port_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  localparam logic [3:0] OPEN_FIRST = 4'd8;
  localparam logic [3:0] OPEN_LAST = 4'd9;
  localparam logic [3:0] COUNT_END = 4'd10;

  logic scan_en_sync;
  logic [3:0] count;
  logic fast_open;
  logic fast_enable;
  logic scan_enable;
  logic fast_gated;
  logic scan_gated;

  // CAPTURE SEQUENCE
  // These flops run on the free-running port clock and stay off the scan
  // chains. The counter is held at zero through shift, so a capture always
  // starts from a known count whatever state the flops powered up in.
  sync_2ff #(.WIDTH(1)) u_sync_scan_en (
    .clk(port_clk),
    .d  (scan_en),
    .q  (scan_en_sync)
  );

  always_ff @(posedge port_clk) begin
    if (scan_en_sync) begin
      count <= '0;
    end else if (count != COUNT_END) begin
      count <= count + 4'd1;
    end
  end

  // The first pulse comes at least ten port cycles after scan_en falls.
  // scan_en may fall while scan_clk is high, and the scan gate then closes at
  // the next fall of scan_clk, at most 5 ns later. Ten cycles exceed 5 ns on
  // both fast clocks, so the two gated clocks never overlap.
  always_ff @(posedge port_clk) begin
    fast_open <= ~test_mode | (~scan_en_sync & ((count == OPEN_FIRST) | (count == OPEN_LAST)));
  end

  // CLOCK GATES
  // test_mode is static, so the functional enable needs no synchronizer. The
  // enable comes from a flop, because timing analysis holds test_mode by case
  // analysis and passes no edge through a gate whose enable is a constant.
  assign fast_enable = fast_open;

  // scan_en is timed to scan_clk, and the gate's own latch holds it through
  // the high phase.
  assign scan_enable = test_mode & scan_en;

  clock_gate u_gate_fast (
    .clk      (port_clk),
    .enable   (fast_enable),
    .test_en  (1'b0),
    .gated_clk(fast_gated)
  );

  clock_gate u_gate_scan (
    .clk      (scan_clk),
    .enable   (scan_enable),
    .test_en  (1'b0),
    .gated_clk(scan_gated)
  );

  clock_or u_or (
    .clk_a  (fast_gated),
    .clk_b  (scan_gated),
    .clk_out(clk_out)
  );

endmodule
