// Two-clock 64-bit register file macro with a bit write mask.
module sram_regfile #(
  parameter int DEPTH = 64,
  parameter int ADDR_W = 6
) (
  input  logic              write_clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [63:0]       write_data,
  input  logic [63:0]       write_mask,
  input  logic              read_clk,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [63:0]       read_data
);

  // ACCESS CLOCKS
  // Each gate takes the port enable that the macro also takes on wen_in or
  // ren_in. The test enables are tied low: in shift the gates follow the
  // enables that the chains shift through, and in capture they work as in
  // func.
  logic macro_write_clk;
  logic macro_read_clk;

  clock_gate u_write_gate (
    .clk      (write_clk),
    .enable   (write_enable),
    .test_en  (1'b0),
    .gated_clk(macro_write_clk)
  );

  clock_gate u_read_gate (
    .clk      (read_clk),
    .enable   (read_enable),
    .test_en  (1'b0),
    .gated_clk(macro_read_clk)
  );

  // MACRO SELECT
  if (DEPTH == 128) begin : gen_macro
    fakeregfile_128x64 u_macro (
      .wclk     (macro_write_clk),
      .wen_in   (write_enable),
      .waddr_in (write_addr),
      .wdata_in (write_data),
      .wmask_in (write_mask),
      .rclk     (macro_read_clk),
      .ren_in   (read_enable),
      .raddr_in (read_addr),
      .rdata_out(read_data)
    );
  end else begin : gen_macro
    fakeregfile_64x64 u_macro (
      .wclk     (macro_write_clk),
      .wen_in   (write_enable),
      .waddr_in (write_addr),
      .wdata_in (write_data),
      .wmask_in (write_mask),
      .rclk     (macro_read_clk),
      .ren_in   (read_enable),
      .raddr_in (read_addr),
      .rdata_out(read_data)
    );
  end

  // CHECKS
  // Every rising edge at a port's clock pin is an access of that port.
  write_clock_on_access: assert property (@(posedge macro_write_clk)
    write_enable !== 1'b0)
    else $error("sram_regfile: write clock edge without a write");

  read_clock_on_access: assert property (@(posedge macro_read_clk)
    read_enable !== 1'b0)
    else $error("sram_regfile: read clock edge without a read");

endmodule
