// Two synchronizers of the beat FIFO and a plain register, for the exception table cases.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

module beat_fifo (
  input  logic       clk_core,
  input  logic [1:0] write_ptr_gray,
  input  logic       flush_req,
  input  logic       skid_in,
  output logic [1:0] write_ptr_core,
  output logic       flush_core,
  output logic       skid_data
);

  sync_2ff #(.WIDTH(2)) u_sync_write_ptr (
    .clk(clk_core),
    .d  (write_ptr_gray),
    .q  (write_ptr_core)
  );

  sync_2ff #(.WIDTH(1)) u_sync_flush_req (
    .clk(clk_core),
    .d  (flush_req),
    .q  (flush_core)
  );

  always_ff @(posedge clk_core) skid_data <= skid_in;

endmodule

module buteo_rte (
  input  logic       clk_core,
  input  logic [1:0] write_ptr_gray,
  input  logic       flush_req,
  input  logic       skid_in,
  output logic [1:0] write_ptr_core,
  output logic       flush_core,
  output logic       skid_data
);

  beat_fifo u_beat_fifo (
    .clk_core      (clk_core),
    .write_ptr_gray(write_ptr_gray),
    .flush_req     (flush_req),
    .skid_in       (skid_in),
    .write_ptr_core(write_ptr_core),
    .flush_core    (flush_core),
    .skid_data     (skid_data)
  );

endmodule
