// Clock controller with one register behind it, as the controller bench sees a cut of the netlist.
module clock_unit (
  input  logic port_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out,
  output logic sink_clk
);

  clock_ctrl u_clock_ctrl (
    .port_clk  (port_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out)
  );

  assign sink_clk = clk_out;

  SDFHx1_ASAP7_75t_L u_sink (
    .CLK(sink_clk),
    .D  (1'b0),
    .SE (1'b0),
    .SI (1'b0),
    .QN ()
  );

endmodule
