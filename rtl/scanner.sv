// Pending link-down events, scan position and the health-clear broadcast.
module scanner
  import buteo_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,
  input  logic                       evt_valid,
  input  logic [47:0]                evt_prefix,
  input  logic [3:0]                 evt_len,
  output logic                       evt_ready,
  output event_t [EVENTS-1:0]        ev_table,
  output event_t                     ev_pin,
  output logic [1:0]                 ev_pin_index,
  output logic                       scan_req,
  output logic [9:0]                 scan_dest,
  input  logic                       scan_grant,
  input  logic [LANES-1:0]           lane_scan_valid,
  input  logic [LANES-1:0][9:0]      lane_scan_dest,
  input  logic [LANES-1:0][3:0]      lane_scan_match,
  output health_write_t              health_write,
  output logic                       scan_quiet,
  output logic                       health_ready,
  output logic [2:0]                 pending_count,
  output logic                       event_retired
);

  localparam int PASS = 1024;
  localparam int HEALTH_WORDS = 64;

  // SCAN READS IN FLIGHT
  // Counts granted reads whose clear has not been presented yet. Results come back in
  // grant order because every lane has the same latency.
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       clear_written;

  assign outstanding_next = outstanding + 4'(scan_grant) - 4'(clear_written);

  // EVENT TABLE
  logic [EVENTS-1:0]       table_valid;
  logic [EVENTS-1:0]       table_valid_next;
  logic [EVENTS-1:0]       pin_write;
  logic [EVENTS-1:0]       granting;
  logic [EVENTS-1:0]       done;
  logic [EVENTS-1:0]       retire;
  logic [EVENTS-1:0][10:0] remaining;
  logic [EVENTS-1:0][3:0]  waiting;

  // Events retire one at a time, lowest entry first, to keep event_retired a single pulse.
  always_comb begin
    retire = '0;
    for (int e = EVENTS - 1; e >= 0; e--) begin
      if (done[e]) begin
        retire = '0;
        retire[e] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic        entry_clk;
    logic [47:0] prefix_q;
    logic [3:0]  len_q;

    assign pin_write[e] = ev_pin.valid && int'(ev_pin_index) == e;
    assign granting[e] = table_valid[e] && remaining[e] != 11'd0;
    assign done[e] = table_valid[e] && remaining[e] == 11'd0 && waiting[e] == 4'd0;
    assign table_valid_next[e] = (table_valid[e] && !retire[e]) || pin_write[e];

    // Pass counters: grants still to come, then clears still to be written.
    always_ff @(posedge clk) begin
      if (rst) begin
        table_valid[e] <= 1'b0;
        remaining[e] <= '0;
        waiting[e] <= '0;
      end else begin
        table_valid[e] <= table_valid_next[e];
        if (pin_write[e]) begin
          remaining[e] <= 11'(PASS);
          waiting[e] <= '0;
        end else if (granting[e] && scan_grant) begin
          remaining[e] <= remaining[e] - 11'd1;
          if (remaining[e] == 11'd1) begin
            waiting[e] <= outstanding_next;
          end
        end else if (waiting[e] != 4'd0 && clear_written) begin
          waiting[e] <= waiting[e] - 4'd1;
        end
      end
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (pin_write[e]),
      .test_en  (test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      prefix_q <= ev_pin.prefix;
      len_q <= ev_pin.len;
    end

    assign ev_table[e].valid = table_valid[e];
    assign ev_table[e].prefix = prefix_q;
    assign ev_table[e].len = len_q;
  end

  // EVENT PIN REGISTER
  // An accepted event always finds the entry chosen for it: ready counts the pin register.
  logic             accept;
  logic [2:0]       free_next;
  logic [1:0]       index_next;
  logic             pin_valid;
  logic [47:0]      pin_prefix;
  logic [3:0]       pin_len;
  logic [1:0]       pin_index;
  logic             pin_clk;

  assign accept = evt_valid && evt_ready;

  always_comb begin
    free_next = '0;
    index_next = '0;
    for (int e = EVENTS - 1; e >= 0; e--) begin
      if (!table_valid_next[e]) begin
        free_next = free_next + 3'd1;
        index_next = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      evt_ready <= 1'b0;
    end else begin
      pin_valid <= accept;
      evt_ready <= free_next > 3'(accept);
    end
  end

  clock_gate u_pin_gate (
    .clk      (clk),
    .enable   (accept),
    .test_en  (test_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_prefix <= evt_prefix;
    pin_len <= evt_len;
    pin_index <= index_next;
  end

  assign ev_pin.valid = pin_valid;
  assign ev_pin.prefix = pin_prefix;
  assign ev_pin.len = pin_len;
  assign ev_pin_index = pin_index;

  // SCAN POSITION
  logic [9:0] position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      outstanding <= '0;
    end else begin
      position <= position + 10'(scan_grant);
      outstanding <= outstanding_next;
    end
  end

  assign scan_req = health_ready && |granting;
  assign scan_dest = position;

  // SCAN RESULT
  logic       result_valid;
  logic [9:0] result_dest;
  logic [3:0] result_match;

  always_comb begin
    result_valid = 1'b0;
    result_dest = '0;
    result_match = '0;
    for (int l = 0; l < LANES; l++) begin
      result_valid = result_valid || lane_scan_valid[l];
      result_dest = result_dest | ({10{lane_scan_valid[l]}} & lane_scan_dest[l]);
      result_match = result_match | ({4{lane_scan_valid[l]}} & lane_scan_match[l]);
    end
  end

  // CLEAR SWEEP
  logic [6:0] sweep_index;
  logic       sweeping;

  assign sweeping = sweep_index != 7'(HEALTH_WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= '0;
      health_ready <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_index <= sweep_index + 7'd1;
      end
      health_ready <= !sweeping;
    end
  end

  // HEALTH WRITE
  // A scan result without a match still counts as a written clear, but writes nothing.
  logic [63:0] clear_mask;
  logic        write_valid;
  logic        write_load;
  logic [5:0]  write_addr;
  logic [63:0] write_mask;
  logic        write_clk;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      clear_mask[k] = result_match[k % 4] && k / 4 == int'(result_dest[3:0]);
    end
  end

  assign write_load = sweeping || (result_valid && |result_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      clear_written <= 1'b0;
    end else begin
      write_valid <= write_load;
      clear_written <= result_valid;
    end
  end

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_load),
    .test_en  (test_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= sweeping ? sweep_index[5:0] : result_dest[9:4];
    write_mask <= sweeping ? '1 : clear_mask;
  end

  assign health_write.valid = write_valid;
  assign health_write.addr = write_addr;
  assign health_write.mask = write_mask;
  assign health_write.data = '0;

  // STATUS
  always_comb begin
    pending_count = '0;
    for (int e = 0; e < EVENTS; e++) begin
      pending_count = pending_count + 3'(table_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_retired <= 1'b0;
    end else begin
      event_retired <= |retire;
    end
  end

  assign scan_quiet = health_ready && outstanding == 4'd0;

  // CHECKS
  logic [9:0] oldest_dest;

  assign oldest_dest = position - 10'(outstanding) + 10'(clear_written);

  // The checks start after the first reset, because flops power up at random.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed === 1'b1) begin
      assert (!scan_grant || scan_req)
        else $error("scanner: scan grant without a request");
      assert ((lane_scan_valid & (lane_scan_valid - 1'b1)) == '0)
        else $error("scanner: two scan results in one cycle");
      assert (!result_valid || (health_ready && outstanding > 4'(clear_written)))
        else $error("scanner: scan result without a granted read");
      assert (!result_valid || result_dest == oldest_dest)
        else $error("scanner: scan result out of grant order");
      assert (!ev_pin.valid || !table_valid[ev_pin_index])
        else $error("scanner: event pin register points at an occupied entry");
      assert (outstanding != 4'hf)
        else $error("scanner: too many scan reads in flight");
    end
  end

  // SCAN READ COUNT
  // Every result returns six cycles after its grant, so the reads in flight are the
  // grants of the last six cycles. A core reset within them empties the lanes as well.
  scan_reads_counted: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) || $past(rst, 5) || $past(rst, 6) ||
      outstanding == 4'($past(scan_grant, 1)) + 4'($past(scan_grant, 2)) + 4'($past(scan_grant, 3))
        + 4'($past(scan_grant, 4)) + 4'($past(scan_grant, 5)) + 4'($past(scan_grant, 6)))
    else $error("scanner: scan reads in flight differ from the grants of the last six cycles");

  scan_reads_six: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    outstanding_next <= 4'd6)
    else $error("scanner: more than six scan reads in flight");

  clear_after_grant: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !(health_write.valid && health_ready) || $past(scan_grant, 6))
    else $error("scanner: clear without a grant six cycles before");

  // QUIET SCANNER
  quiet_after_sweep: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !health_ready || sweep_index == 7'(HEALTH_WORDS))
    else $error("scanner: health clear ready before the sweep ended");

  quiet_after_reset: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !scan_quiet || !($past(rst, 1) || $past(rst, 2)))
    else $error("scanner: quiet within two cycles of reset");

  quiet_after_grant: assert property (@(posedge clk) disable iff (rst || checks_armed !== 1'b1)
    !scan_quiet || !($past(scan_grant, 1) || $past(scan_grant, 2) || $past(scan_grant, 3)
      || $past(scan_grant, 4) || $past(scan_grant, 5) || $past(scan_grant, 6)))
    else $error("scanner: quiet within six cycles of a scan grant");

endmodule
