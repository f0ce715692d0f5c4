// Route table memory, one 256x128 single-port macro.
module sram_route (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // ACCESS CLOCK
  // The gate takes the access enable that the macro also takes on ce_in. Its
  // test enable is tied low: in shift the gate follows the enable that the
  // chains shift through, and in capture it works as in func.
  logic macro_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .test_en  (1'b0),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

  // CHECKS
  // Every rising edge at the macro's clock pin is an access.
  macro_clock_on_access: assert property (@(posedge macro_clk)
    enable !== 1'b0)
    else $error("sram_route: macro clock edge without an access");

endmodule
