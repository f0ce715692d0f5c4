// Clock controller whose port-clock gate stays open from the eighth count to the end of capture.
module clock_ctrl (
  input  logic port_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_sync;
  logic [3:0] count;
  logic fast_open;
  logic fast_gated;
  logic scan_gated;

  sync_2ff #(.WIDTH(1)) u_sync_scan_en (
    .clk(port_clk),
    .d  (scan_en),
    .q  (scan_en_sync)
  );

  always_ff @(posedge port_clk) begin
    if (scan_en_sync) begin
      count <= '0;
    end else if (count != 4'd10) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge port_clk) begin
    fast_open <= ~test_mode | (~scan_en_sync & (count >= 4'd8));
  end

  clock_gate u_gate_fast (
    .clk      (port_clk),
    .enable   (fast_open),
    .test_en  (1'b0),
    .gated_clk(fast_gated)
  );

  clock_gate u_gate_scan (
    .clk      (scan_clk),
    .enable   (test_mode & scan_en),
    .test_en  (1'b0),
    .gated_clk(scan_gated)
  );

  clock_or u_or (
    .clk_a  (fast_gated),
    .clk_b  (scan_gated),
    .clk_out(clk_out)
  );

endmodule
