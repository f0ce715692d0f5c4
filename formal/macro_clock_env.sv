// The memory wrappers with free enables and clocks, the macros cut out.
module macro_clock_env (
  (* gclk *) input logic step,
  input logic clk,
  input logic read_clk,
  input logic route_enable,
  input logic write_enable,
  input logic read_enable
);

  sram_route u_route (
    .clk   (clk),
    .enable(route_enable),
    .write (1'b0),
    .addr  (8'd0),
    .wdata (128'd0),
    .rdata ()
  );

  sram_regfile #(
    .DEPTH (64),
    .ADDR_W(6)
  ) u_small (
    .write_clk   (clk),
    .write_enable(write_enable),
    .write_addr  (6'd0),
    .write_data  (64'd0),
    .write_mask  (64'd0),
    .read_clk    (read_clk),
    .read_enable (read_enable),
    .read_addr   (6'd0),
    .read_data   ()
  );

  sram_regfile #(
    .DEPTH (128),
    .ADDR_W(7)
  ) u_large (
    .write_clk   (clk),
    .write_enable(write_enable),
    .write_addr  (7'd0),
    .write_data  (64'd0),
    .write_mask  (64'd0),
    .read_clk    (read_clk),
    .read_enable (read_enable),
    .read_addr   (7'd0),
    .read_data   ()
  );

  // ACCESS EDGES
  // An edge of a port's clock in a cycle whose enable is high must reach the
  // macro. The enables change only with their own clock's rising edge, and
  // the clocks start high, so that the first edge follows an open latch.
  logic last_clk = 1'b1;
  logic last_read_clk = 1'b1;
  logic last_route_enable;
  logic last_write_enable;
  logic last_read_enable;

  always_ff @(posedge step) begin
    last_clk <= clk;
    last_read_clk <= read_clk;
    last_route_enable <= route_enable;
    last_write_enable <= write_enable;
    last_read_enable <= read_enable;
  end

  always_comb begin
    if (!(clk && !last_clk)) begin
      assume (route_enable == last_route_enable);
      assume (write_enable == last_write_enable);
    end
    if (!(read_clk && !last_read_clk)) begin
      assume (read_enable == last_read_enable);
    end
    if (clk && !last_clk && last_route_enable) begin
      route_edge: assert (u_route.macro_clk);
    end
    if (clk && !last_clk && last_write_enable) begin
      small_write_edge: assert (u_small.macro_write_clk);
      large_write_edge: assert (u_large.macro_write_clk);
    end
    if (read_clk && !last_read_clk && last_read_enable) begin
      small_read_edge: assert (u_small.macro_read_clk);
      large_read_edge: assert (u_large.macro_read_clk);
    end
  end

endmodule
