// One lane with free inputs, the memory macros cut out.
module lane_env
  import buteo_pkg::*;
(
  input logic                clk,
  input logic                rst,
  input lane_op_t            op_in,
  input event_t [EVENTS-1:0] ev_table,
  input event_t              ev_pin,
  input logic [1:0]          ev_pin_index,
  input health_write_t       health_write
);

  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  reset_first: assume property (@(posedge clk) !init || rst);

  lane #(
    .LANE(0)
  ) u_lane (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .op_in       (op_in),
    .ev_table    (ev_table),
    .ev_pin      (ev_pin),
    .ev_pin_index(ev_pin_index),
    .health_write(health_write),
    .head_out    (),
    .drop_new    (),
    .drop_resend (),
    .scan_valid  (),
    .scan_dest   (),
    .scan_match  (),
    .read_valid  (),
    .read_data   (),
    .write_done  ()
  );

endmodule
