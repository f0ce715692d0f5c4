// Buteo-RTE top level: route lookup and stamping for one switch port.
module buteo_rte
  import buteo_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_ring_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,

  input  logic         nak_valid,
  output logic         nak_ready,
  input  logic [127:0] nak_data,

  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [47:0]  evt_prefix,
  input  logic [3:0]   evt_len,

  input  logic         ring_in_valid,
  input  logic [39:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [39:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_clk;
  logic link_clk;
  logic ring_clk;
  logic core_rst;
  logic link_rst;
  logic ring_rst;

  // CLOCKS
  clock_ctrl u_clock_ctrl_core (
    .port_clk (clk_core),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (core_clk)
  );

  clock_ctrl u_clock_ctrl_link (
    .port_clk (clk_link),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (link_clk)
  );

  clock_mux_ring u_clock_mux_ring (
    .clk_ring (clk_ring),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (ring_clk)
  );

  // RESETS
  reset_sync u_reset_sync_core (
    .clk      (core_clk),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  reset_sync u_reset_sync_link (
    .clk      (link_clk),
    .rst_n_in (rst_link_n),
    .test_mode(test_mode),
    .rst      (link_rst)
  );

  reset_sync u_reset_sync_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_ring_n),
    .test_mode(test_mode),
    .rst      (ring_rst)
  );

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

  // INGRESS AND FIFO
  logic         fifo_write_enable;
  logic [5:0]   fifo_write_addr;
  logic [511:0] fifo_write_data;
  logic [6:0]   write_ptr_gray;
  logic [6:0]   read_ptr_gray;
  logic         flush_req;
  logic         flush_ack;
  logic         core_wait;
  logic         fifo_valid;
  logic [511:0] fifo_data;
  logic         fifo_take;
  logic         link_up;
  logic [3:0]   fifo_draining;
  logic [255:0] draining_kept;

  ingress u_ingress (
    .clk           (link_clk),
    .rst           (link_rst),
    .test_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .write_enable  (fifo_write_enable),
    .write_addr    (fifo_write_addr),
    .write_data    (fifo_write_data),
    .write_ptr_gray(write_ptr_gray),
    .flush_req     (flush_req),
    .read_ptr_gray (read_ptr_gray),
    .flush_ack     (flush_ack),
    .core_wait     (core_wait)
  );

  beat_fifo u_beat_fifo (
    .clk_link      (link_clk),
    .clk_core      (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .write_enable  (fifo_write_enable),
    .write_addr    (fifo_write_addr),
    .write_data    (fifo_write_data),
    .write_ptr_gray(write_ptr_gray),
    .flush_req     (flush_req),
    .read_ptr_gray (read_ptr_gray),
    .flush_ack     (flush_ack),
    .core_wait     (core_wait),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_take     (fifo_take),
    .link_up       (link_up),
    .draining_kept (draining_kept),
    .fifo_draining (fifo_draining)
  );

  // SCANNER
  event_t [EVENTS-1:0]     ev_table;
  event_t                  ev_pin;
  logic [1:0]              ev_pin_index;
  logic                    scan_req;
  logic [9:0]              scan_dest;
  logic                    scan_grant;
  logic                    scan_quiet;
  logic                    health_ready;
  logic [2:0]              pending_count;
  logic                    event_retired;
  health_write_t           health_write;
  logic [LANES-1:0]        lane_scan_valid;
  logic [LANES-1:0][9:0]   lane_scan_dest;
  logic [LANES-1:0][3:0]   lane_scan_match;

  scanner #(
    .LANES(LANES)
  ) u_scanner (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .evt_valid      (evt_valid),
    .evt_prefix     (evt_prefix),
    .evt_len        (evt_len),
    .evt_ready      (evt_ready),
    .ev_table       (ev_table),
    .ev_pin         (ev_pin),
    .ev_pin_index   (ev_pin_index),
    .scan_req       (scan_req),
    .scan_dest      (scan_dest),
    .scan_grant     (scan_grant),
    .lane_scan_valid(lane_scan_valid),
    .lane_scan_dest (lane_scan_dest),
    .lane_scan_match(lane_scan_match),
    .health_write   (health_write),
    .scan_quiet     (scan_quiet),
    .health_ready   (health_ready),
    .pending_count  (pending_count),
    .event_retired  (event_retired)
  );

  // DISPATCH
  logic                    enable;
  logic                    table_req;
  logic                    table_write;
  logic                    table_upper;
  logic [9:0]              table_dest;
  logic [127:0]            table_data;
  logic                    table_grant;
  logic                    rs_valid;
  logic [127:0]            rs_head;
  logic                    rs_take;
  logic                    nak_pin_valid;
  logic [7:0]              nak_pin_flow;
  logic                    queue_high;
  logic                    credit_ok;
  logic                    beat_issue;
  logic [5:0]              issue_count;
  logic [5:0]              retire_count;
  lane_op_t [LANES-1:0]    lane_op;

  dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_draining(fifo_draining),
    .fifo_take    (fifo_take),
    .link_up      (link_up),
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
    .table_grant  (table_grant),
    .rs_valid     (rs_valid),
    .rs_head      (rs_head),
    .rs_take      (rs_take),
    .nak_pin_valid(nak_pin_valid),
    .nak_pin_flow (nak_pin_flow),
    .draining_kept(draining_kept),
    .queue_high   (queue_high),
    .credit_ok    (credit_ok),
    .beat_issue   (beat_issue),
    .issue_count  (issue_count),
    .lane_op      (lane_op)
  );

  // LANES
  lane_out_t [LANES-1:0]   lane_head;
  logic [LANES-1:0]        lane_drop_new;
  logic [LANES-1:0]        lane_drop_resend;
  logic [LANES-1:0]        lane_read_valid;
  logic [LANES-1:0][127:0] lane_read_data;
  logic [LANES-1:0]        lane_write_done;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    lane #(
      .LANE(i)
    ) u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .test_en     (scan_en),
      .op_in       (lane_op[i]),
      .ev_table    (ev_table),
      .ev_pin      (ev_pin),
      .ev_pin_index(ev_pin_index),
      .health_write(health_write),
      .head_out    (lane_head[i]),
      .drop_new    (lane_drop_new[i]),
      .drop_resend (lane_drop_resend[i]),
      .scan_valid  (lane_scan_valid[i]),
      .scan_dest   (lane_scan_dest[i]),
      .scan_match  (lane_scan_match[i]),
      .read_valid  (lane_read_valid[i]),
      .read_data   (lane_read_data[i]),
      .write_done  (lane_write_done[i])
    );
  end

  // REPLAY AND EGRESS
  logic                    nak_accepted;

  replay u_replay (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .nak_valid    (nak_valid),
    .nak_ready    (nak_ready),
    .nak_data     (nak_data),
    .nak_accepted (nak_accepted),
    .rs_valid     (rs_valid),
    .rs_head      (rs_head),
    .rs_take      (rs_take),
    .draining_kept(draining_kept),
    .nak_pin_valid(nak_pin_valid),
    .nak_pin_flow (nak_pin_flow),
    .queue_high   (queue_high),
    .issue_count  (issue_count),
    .retire_count (retire_count)
  );

  egress #(
    .LANES(LANES)
  ) u_egress (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .lane_head   (lane_head),
    .lane_drop   (lane_drop_new | lane_drop_resend),
    .beat_issue  (beat_issue),
    .credit_ok   (credit_ok),
    .retire_count(retire_count),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  // REGISTER RING
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_data;
  logic        ring_reset;
  logic        ack_toggle;
  logic        resp_done;
  logic [15:0] resp_data;

  ring_node u_ring_node (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .test_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .ring_reset    (ring_reset),
    .ack_toggle    (ack_toggle),
    .resp_done     (resp_done),
    .resp_data     (resp_data)
  );

  csr #(
    .LANES(LANES)
  ) u_csr (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ring_reset   (ring_reset),
    .ack_toggle   (ack_toggle),
    .resp_done    (resp_done),
    .resp_data    (resp_data),
    .enable       (enable),
    .health_ready (health_ready),
    .pending_count(pending_count),
    .link_up      (link_up),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_upper  (table_upper),
    .table_dest   (table_dest),
    .table_data   (table_data),
    .table_grant  (table_grant),
    .write_done   (lane_write_done[0]),
    .read_valid   (lane_read_valid[0]),
    .read_data    (lane_read_data[0]),
    .drop_new     (lane_drop_new),
    .drop_resend  (lane_drop_resend),
    .nak_accepted (nak_accepted),
    .event_retired(event_retired),
    .queue_high   (queue_high)
  );

endmodule
