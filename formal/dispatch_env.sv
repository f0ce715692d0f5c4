// Dispatch with free inputs and the scanner's proven timing of scan_quiet.
module dispatch_env
  import buteo_pkg::*;
#(
  parameter int LANES = 4
) (
  input logic                clk,
  input logic                rst,
  input logic                fifo_valid,
  input logic [BEAT_W-1:0]   fifo_data,
  input logic [SLOTS-1:0]    fifo_draining,
  input logic                enable,
  input logic                health_ready,
  input logic                scan_req,
  input logic [DEST_W-1:0]   scan_dest,
  input logic                scan_quiet,
  input logic                table_req,
  input logic                table_write,
  input logic                table_upper,
  input logic [DEST_W-1:0]   table_dest,
  input logic [SLOT_W-1:0]   table_data,
  input logic                rs_valid,
  input logic [SLOT_W-1:0]   rs_head,
  input logic                nak_pin_valid,
  input logic [FLOW_W-1:0]   nak_pin_flow,
  input logic                queue_high,
  input logic                credit_ok
);

  logic init = 1'b1;
  logic scan_grant;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // SCANNER TIMING
  // What the scanner proof shows: no quiet scanner within two cycles of reset or within
  // six cycles of a scan grant, and never without the health clear.
  logic [1:0] resets = '0;
  logic [5:0] grants = '0;

  always_ff @(posedge clk) begin
    resets <= {resets[0], rst};
    grants <= {grants[4:0], scan_grant};
  end

  reset_first: assume property (@(posedge clk) !init || rst);

  quiet_timing: assume property (@(posedge clk) (resets == '0 && grants == '0) || !scan_quiet);

  quiet_cleared: assume property (@(posedge clk) !scan_quiet || health_ready);

  dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_draining(fifo_draining),
    .fifo_take    (),
    .enable       (enable),
    .health_ready (health_ready),
    .scan_req     (scan_req),
    .scan_dest    (scan_dest),
    .scan_grant   (scan_grant),
    .scan_quiet   (scan_quiet),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_upper  (table_upper),
    .table_dest   (table_dest),
    .table_data   (table_data),
    .table_grant  (),
    .rs_valid     (rs_valid),
    .rs_head      (rs_head),
    .rs_take      (),
    .nak_pin_valid(nak_pin_valid),
    .nak_pin_flow (nak_pin_flow),
    .queue_high   (queue_high),
    .credit_ok    (credit_ok),
    .beat_issue   (),
    .issue_count  (),
    .lane_op      ()
  );

endmodule

// Dispatch at every lane count, each copy on free inputs of its own and one clock.
module dispatch_lanes_env
  import buteo_pkg::*;
#(
  parameter int COPIES = 3   // four, three and two lanes
) (
  input logic                             clk,
  input logic [COPIES-1:0]                rst,
  input logic [COPIES-1:0]                fifo_valid,
  input logic [COPIES-1:0][BEAT_W-1:0]    fifo_data,
  input logic [COPIES-1:0][SLOTS-1:0]     fifo_draining,
  input logic [COPIES-1:0]                enable,
  input logic [COPIES-1:0]                health_ready,
  input logic [COPIES-1:0]                scan_req,
  input logic [COPIES-1:0][DEST_W-1:0]    scan_dest,
  input logic [COPIES-1:0]                scan_quiet,
  input logic [COPIES-1:0]                table_req,
  input logic [COPIES-1:0]                table_write,
  input logic [COPIES-1:0]                table_upper,
  input logic [COPIES-1:0][DEST_W-1:0]    table_dest,
  input logic [COPIES-1:0][SLOT_W-1:0]    table_data,
  input logic [COPIES-1:0]                rs_valid,
  input logic [COPIES-1:0][SLOT_W-1:0]    rs_head,
  input logic [COPIES-1:0]                nak_pin_valid,
  input logic [COPIES-1:0][FLOW_W-1:0]    nak_pin_flow,
  input logic [COPIES-1:0]                queue_high,
  input logic [COPIES-1:0]                credit_ok
);

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    dispatch_env #(
      .LANES(4 - k)
    ) u_env (
      .clk          (clk),
      .rst          (rst[k]),
      .fifo_valid   (fifo_valid[k]),
      .fifo_data    (fifo_data[k]),
      .fifo_draining(fifo_draining[k]),
      .enable       (enable[k]),
      .health_ready (health_ready[k]),
      .scan_req     (scan_req[k]),
      .scan_dest    (scan_dest[k]),
      .scan_quiet   (scan_quiet[k]),
      .table_req    (table_req[k]),
      .table_write  (table_write[k]),
      .table_upper  (table_upper[k]),
      .table_dest   (table_dest[k]),
      .table_data   (table_data[k]),
      .rs_valid     (rs_valid[k]),
      .rs_head      (rs_head[k]),
      .nak_pin_valid(nak_pin_valid[k]),
      .nak_pin_flow (nak_pin_flow[k]),
      .queue_high   (queue_high[k]),
      .credit_ok    (credit_ok[k])
    );
  end

endmodule
