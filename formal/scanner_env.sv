// The scanner with the lanes' scan pipeline around it.
module scanner_env
  import buteo_pkg::*;
(
  input logic              clk,
  input logic              rst,
  input logic              evt_valid,
  input logic [47:0]       evt_prefix,
  input logic [3:0]        evt_len,
  input logic              scan_grant,
  input logic [1:0]        result_lane,
  input logic [3:0]        result_match
);

  localparam int LANES = 4;
  localparam int SCAN_CYCLES = 5;     // dispatch L1 and lane L2 to L5

  logic                  init = 1'b1;
  logic                  scan_req;
  logic [9:0]            scan_dest;
  logic [LANES-1:0]      lane_scan_valid;
  logic [LANES-1:0][9:0] lane_scan_dest;
  logic [LANES-1:0][3:0] lane_scan_match;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // ENVIRONMENT
  reset_first: assume property (@(posedge clk) !init || rst);

  grant_on_request: assume property (@(posedge clk) !scan_grant || scan_req);

  // SCAN PIPELINE
  // A grant comes back as one lane's result five cycles later, with the position of its
  // grant. A core reset clears the pipeline, as it clears the lanes' op registers.
  logic [SCAN_CYCLES-1:0]       pipe_valid;
  logic [SCAN_CYCLES-1:0][9:0]  pipe_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[SCAN_CYCLES-2:0], scan_grant};
    end
    pipe_dest <= {pipe_dest[SCAN_CYCLES-2:0], scan_dest};
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_scan_valid[l] = pipe_valid[SCAN_CYCLES-1] && int'(result_lane) == l;
      lane_scan_dest[l] = pipe_dest[SCAN_CYCLES-1];
      lane_scan_match[l] = result_match;
    end
  end

  scanner #(
    .LANES(LANES)
  ) u_scanner (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .evt_valid      (evt_valid),
    .evt_prefix     (evt_prefix),
    .evt_len        (evt_len),
    .evt_ready      (),
    .ev_table       (),
    .ev_pin         (),
    .ev_pin_index   (),
    .scan_req       (scan_req),
    .scan_dest      (scan_dest),
    .scan_grant     (scan_grant),
    .lane_scan_valid(lane_scan_valid),
    .lane_scan_dest (lane_scan_dest),
    .lane_scan_match(lane_scan_match),
    .health_write   (),
    .scan_quiet     (),
    .health_ready   (),
    .pending_count  (),
    .event_retired  ()
  );

endmodule
