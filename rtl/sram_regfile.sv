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

  // MACRO SELECT
  if (DEPTH == 128) begin : gen_macro
    fakeregfile_128x64 u_macro (
      .wclk     (write_clk),
      .wen_in   (write_enable),
      .waddr_in (write_addr),
      .wdata_in (write_data),
      .wmask_in (write_mask),
      .rclk     (read_clk),
      .ren_in   (read_enable),
      .raddr_in (read_addr),
      .rdata_out(read_data)
    );
  end else begin : gen_macro
    fakeregfile_64x64 u_macro (
      .wclk     (write_clk),
      .wen_in   (write_enable),
      .waddr_in (write_addr),
      .wdata_in (write_data),
      .wmask_in (write_mask),
      .rclk     (read_clk),
      .ren_in   (read_enable),
      .raddr_in (read_addr),
      .rdata_out(read_data)
    );
  end

endmodule
