`timescale 1ns/1ps

module csr_crossing_tb #(
  parameter int ANSWER_SKEW_PS = 600,  // delay of one response data bit to the ring node, under the 709 ps bound
  parameter int SKEW_BIT = 2,          // a bit that is 1 in the ID value
  parameter int CORE_RESET_CYCLES = 16 // core reset of the overlap runs, at its minimum
);

  localparam int STEPS = 24;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 20;
  localparam int MAX_ERRORS = 30;
  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_ROUTE_CMD = 7'h03;
  localparam logic [6:0] ADDR_ID = 7'h04;
  localparam logic [15:0] ID_VALUE = 16'hB714;
  localparam logic [2:0] ACCESS_IDLE = 3'd0;        // codes of the csr's access state
  localparam logic [2:0] ACCESS_TABLE_WAIT = 3'd3;
  localparam logic [2:0] ACCESS_FINISH = 3'd4;
  localparam real RING_PERIOD = 4.0;

  // PORTS OF THE TWO UNITS
  logic        clk_core = 0;
  logic        clk_ring = 0;
  logic        core_rst = 1;
  logic        ring_rst = 1;
  logic        ring_in_valid = 0;
  logic [39:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [39:0] ring_out_data;
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_data;
  logic        ring_reset;
  logic        ack_toggle;
  logic        resp_done;
  logic [15:0] resp_data;
  logic        enable;
  logic        table_req;
  logic        table_write;
  logic        write_done;

  // Release 2.1 joins the two units by a core_reset port pair, which .* connects here.
  // The units of later releases have no such port and leave this net unused.
  logic        core_reset;

  // Ring side outputs as the core's synchronizer sees them
  logic        req_toggle_at_core;
  logic        ring_reset_at_core;

  // Response fields as the ring node's registers see them
  logic [15:0] resp_data_at_ring;

  csr u_csr (
    .clk          (clk_core),
    .rst          (core_rst),
    .test_en      (1'b0),
    .req_toggle   (req_toggle_at_core),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ring_reset   (ring_reset_at_core),
    .ack_toggle   (ack_toggle),
    .resp_done    (resp_done),
    .resp_data    (resp_data),
    .enable       (enable),
    .health_ready (1'b1),
    .pending_count(3'd0),
    .link_up      (1'b1),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_upper  (),
    .table_dest   (),
    .table_data   (),
    .table_grant  (table_req),
    .write_done   (write_done),
    .read_valid   (1'b0),
    .read_data    ('0),
    .drop_new     ('0),
    .drop_resend  ('0),
    .nak_accepted (1'b0),
    .event_retired(1'b0),
    .queue_high   (1'b0),
    .*
  );

  ring_node u_ring_node (
    .clk           (clk_ring),
    .rst           (ring_rst),
    .test_en       (1'b0),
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
    .resp_data     (resp_data_at_ring),
    .*
  );

  // ROUTE TABLE
  // A route write finishes in its first TABLE_WAIT cycle unless the bench holds it open.
  logic table_hold = 0;

  assign write_done = table_write && (u_csr.state == ACCESS_TABLE_WAIT) && !table_hold;

  // CROSSING DELAYS
  // One data bit reaches the ring node late, with transport delay. The other bits and the
  // toggles arrive at once.
  for (genvar i = 0; i < 16; i++) begin : g_data_bit
    if (i == SKEW_BIT) begin : g_late
      always @(resp_data[i]) resp_data_at_ring[i] <= #(ANSWER_SKEW_PS / 1000.0) resp_data[i];
    end else begin : g_now
      always @(resp_data[i]) resp_data_at_ring[i] <= resp_data[i];
    end
  end

  // The overlap runs delay one bit of the request toggle and reset flag pair in the same way.
  realtime toggle_delay = 0.0;
  realtime flag_delay = 0.0;

  always @(req_toggle) req_toggle_at_core <= #(toggle_delay) req_toggle;
  always @(ring_reset) ring_reset_at_core <= #(flag_delay) ring_reset;

  // RUN STATE
  string       test_name = "answer";
  string       summary = "";
  int          seed = 1;
  int          errors = 0;
  int          requests = 0;
  int          answers = 0;
  int          acknowledges = 0;
  int          mixed = 0;
  logic        acked_toggle;
  logic        acked_done;
  logic [15:0] acked_data;
  logic        quiet = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    real phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    phase = 0.05 + 0.013 * (seed % 37);
    fork
      begin
        #(phase);
        forever #(0.709 / 2.0) clk_core = ~clk_core;
      end
      begin
        #(phase * 2.3 + 0.37);
        forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // ACKNOWLEDGED ANSWER
  // The fields as the core side left them at the edge of its last acknowledge toggle
  always @(posedge clk_core) begin
    #(0.001);
    if (ack_toggle !== acked_toggle && !$isunknown(ack_toggle)) begin
      acked_toggle = ack_toggle;
      acked_done = resp_done;
      acked_data = resp_data;
      acknowledges++;
    end
  end

  // RESPONSES
  // The ring node must send the answer that the core side acknowledged, unchanged
  logic [39:0] response;
  logic [39:0] sent [$];
  int          unexpected = 0;

  always @(posedge clk_ring) begin
    if (!ring_rst && ring_out_valid === 1'b1 && ring_out_data[33] === 1'b1) begin
      answers++;
      response = ring_out_data;
      sent.push_back(ring_out_data);
      if (quiet && !(table_hold && ring_out_data[30:24] === ADDR_ROUTE_CMD)) unexpected++;
      if (test_name == "answer") begin
        if (ring_out_data[31] !== acked_done || ring_out_data[15:0] !== acked_data) begin
          if (ring_out_data[15:0] !== 16'h0000 && ring_out_data[15:0] !== acked_data) mixed++;
          fail($sformatf("ring node sent done %b data %h, but the core side acknowledged done %b data %h",
                         ring_out_data[31], ring_out_data[15:0], acked_done, acked_data));
        end
        if (ring_out_data[30:24] !== ADDR_ID) fail($sformatf("response to address %h", ring_out_data[30:24]));
      end
    end
  end

  // ACCESS STARTS
  // While quiet is set no request is open at the core side and none is sent, so every start
  // of an access is one that no ring master asked for.
  int      starts = 0;
  int      unrequested = 0;

  always @(posedge clk_core) begin
    if (u_csr.start === 1'b1) begin
      starts++;
      if (quiet) unrequested++;
    end
  end

  // RING RESET FLAG
  realtime flag_fall;

  always @(negedge ring_reset) flag_fall = $realtime;

  // FINISH OF A WITHDRAWN ACCESS
  // What the core saw in the FINISH cycle of the first access to end after finish_watch is set
  bit          finish_watch = 0;
  logic        finish_flag;
  logic        finish_toggle;

  always @(posedge clk_core) begin
    if (finish_watch && u_csr.state == ACCESS_FINISH) begin
      finish_watch = 0;
      finish_flag = u_csr.ring_reset_sync;
      finish_toggle = u_csr.req_sync;
    end
  end

  // ANSWER STEPS
  // A read of ID, and a core reset that the synchronized reset brings step core cycles after
  // the core side's acknowledge, sweeping the time at which the ring node takes the answer
  task automatic read_with_reset(int step);
    int earlier = acknowledges;
    int waited = 0;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {6'd0, 1'b0, 1'b0, 1'b0, ADDR_ID, 8'd0, 16'd0};
    requests++;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    while (acknowledges == earlier && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (acknowledges == earlier) fail("the core side never acknowledged a read of ID");
    else if (acked_done !== 1'b1 || acked_data !== ID_VALUE)
      fail($sformatf("read of ID acknowledged with done %b data %h", acked_done, acked_data));
    repeat (step) @(posedge clk_core);
    core_rst <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    core_rst <= 1'b0;
    waited = 0;
    while (answers < requests && waited < 40) begin
      @(posedge clk_ring);
      waited++;
    end
    if (answers < requests) fail("no response from the ring node");
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic test_answer();
    for (int step = 0; step < STEPS; step++) read_with_reset(step);
    $display("RESULT answer: %0d reads of ID, %0d responses, %0d acknowledges, data bit %0d %0d ps late, %0d responses mixing the answer and cleared fields",
             requests, answers, acknowledges, SKEW_BIT, ANSWER_SKEW_PS, mixed);
    summary = $sformatf("%0d core resets swept over the response crossing", STEPS);
  endtask

  // RING ACCESSES
  task automatic send_request(logic write, logic [6:0] address, logic [15:0] data);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {6'd0, 1'b0, write, 1'b0, address, 8'd0, data};
    requests++;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // A request and its response, with the number of accesses that the core side started
  task automatic ring_access(input logic write, input logic [6:0] address, input logic [15:0] data,
                             output bit answered, output logic done, output logic [15:0] value,
                             output int started);
    int earlier = answers;
    int earlier_starts = starts;
    int waited = 0;
    send_request(write, address, data);
    while (answers == earlier && waited < 40) begin
      @(posedge clk_ring);
      waited++;
    end
    answered = answers != earlier && response[30:24] === address && response[32] === write;
    done = response[31];
    value = response[15:0];
    repeat (2) @(posedge clk_ring);
    started = starts - earlier_starts;
  endtask

  // RESET OVERLAPS
  // The ring reset rises LEAD ring cycles after a step's reference edge, and its flag falls
  // RING_RESET_CYCLES + 1 cycles after that. The core reset begins at the first core edge
  // from the flag's fall plus the step's offset.
  localparam real CORE_RESET_NS = CORE_RESET_CYCLES * 0.709;
  localparam int LEAD = $rtoi((CORE_RESET_NS + 0.709) / RING_PERIOD) + 2;  // ring cycles, more than a core reset
  localparam int SETTLE = 8;           // ring cycles from the end of both resets to the checks
  localparam real FLAG_LAG = (RING_RESET_CYCLES + 1) * RING_PERIOD;
  localparam int TAKE_WAITS = 5;       // ring cycles swept for the read after a withdrawn access

  typedef struct {
    string   order;
    realtime first;
    realtime last;
    realtime step;
  } sweep_t;

  typedef struct {
    int      offsets;
    int      unrequested;              // offsets with an access started without a request
    int      changed;                  // with a core register off its reset value
    int      lost;                     // with the read after the resets answered wrong or not at all
    int      bad;
    realtime first_bad;
    realtime last_bad;
  } tally_t;

  int overlaps = 0;
  int unrequested_overlaps = 0;
  int lost_overlaps = 0;

  task automatic overlap_step(input realtime offset, input bit open_access, input string delay_name,
                              inout tally_t tally);
    bit          answered;
    logic        done;
    logic [15:0] value;
    int          started;
    int          waited = 0;
    int          earlier_unrequested;
    int          earlier_unexpected;
    realtime     reference;
    realtime     target;
    realtime     core_start;
    realtime     after_flag;
    string       where;
    bit          unrequested_here;
    bit          changed_here;
    bit          lost_here;

    // BOTH TOGGLES AT 1, CTRL.enable SET
    if (u_ring_node.req_toggle === 1'b1) begin
      ring_access(1'b0, ADDR_ID, 16'd0, answered, done, value, started);
      if (!answered) fail("no response to the read of ID that brings the toggles to 0");
    end
    ring_access(1'b1, ADDR_CTRL, 16'h0001, answered, done, value, started);
    if (!answered || done !== 1'b1 || enable !== 1'b1)
      fail($sformatf("write of CTRL before the resets answered %b done %b, enable %b", answered, done, enable));

    // ROUTE WRITE HELD OPEN
    if (open_access) begin
      table_hold = 1'b1;
      send_request(1'b1, ADDR_ROUTE_CMD, 16'h0001);
      while (u_csr.state != ACCESS_TABLE_WAIT && waited < 40) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_csr.state != ACCESS_TABLE_WAIT) fail("the route write did not reach the table");
    end

    // RESETS
    quiet = 1'b1;
    earlier_unrequested = unrequested;
    earlier_unexpected = unexpected;
    @(posedge clk_ring);
    reference = $realtime;
    target = reference + LEAD * RING_PERIOD + FLAG_LAG + offset;
    if (target < reference) fail($sformatf("core reset %0.3f ns after the flag's fall lies before the step", offset));
    fork
      begin
        repeat (LEAD) @(posedge clk_ring);
        ring_rst <= 1'b1;
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        ring_rst <= 1'b0;
      end
      begin
        if (target > $realtime) #(target - $realtime);
        @(posedge clk_core);
        core_start = $realtime;
        core_rst <= 1'b1;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        core_rst <= 1'b0;
      end
    join
    repeat (SETTLE) @(posedge clk_ring);
    if (flag_fall < reference) fail("the ring node's reset flag did not fall");
    after_flag = core_start - flag_fall;
    where = $sformatf("%s, core reset from %0.3f ns, %0.3f ns after the ring flag fell at %0.3f ns%s",
                      delay_name, core_start, after_flag, flag_fall, open_access ? ", route write open" : "");

    // NO ACCESS STARTED, CORE REGISTERS AT RESET
    unrequested_here = unrequested != earlier_unrequested;
    changed_here = enable !== 1'b0 || table_req !== 1'b0 || u_csr.state != ACCESS_IDLE;
    if (unrequested_here)
      fail($sformatf("%0d accesses started without a request: %s", unrequested - earlier_unrequested, where));
    if (changed_here)
      fail($sformatf("after the resets enable %b, table_req %b, access state %0d: %s",
                     enable, table_req, u_csr.state, where));
    if (unexpected != earlier_unexpected)
      fail($sformatf("%0d responses that no open request asked for: %s", unexpected - earlier_unexpected, where));
    quiet = 1'b0;
    table_hold = 1'b0;

    // THE HANDSHAKE AFTER THE RESETS
    ring_access(1'b0, ADDR_ID, 16'd0, answered, done, value, started);
    lost_here = !answered || done !== 1'b1 || value !== ID_VALUE || started != 1;
    if (lost_here)
      fail($sformatf("read of ID after the resets answered %b done %b data %h, %0d accesses started: %s",
                     answered, done, value, started, where));

    tally.offsets++;
    tally.unrequested += unrequested_here;
    tally.changed += changed_here;
    tally.lost += lost_here;
    if (unrequested_here || changed_here || lost_here) begin
      if (tally.bad == 0 || after_flag < tally.first_bad) tally.first_bad = after_flag;
      if (tally.bad == 0 || after_flag > tally.last_bad) tally.last_bad = after_flag;
      tally.bad++;
    end
  endtask

  // WITHDRAWN ACCESS
  // A route write is held open across a ring reset, alone or with a core reset inside it, and
  // the ring node then takes a read of ID. The route write carries toggle 1, the value that the
  // first request after a ring reset brings back, so the toggles alone cannot tell the two
  // accesses apart. The read is taken wait_cycles after the node's first chance, the edge
  // after the flag's fall. Without a core reset the offset places the route write's release
  // from the take, with one it places the core reset's first edge from the flag's fall. Such a
  // core reset must end before the read's toggle reaches the core, because a read open in a
  // core reset is answered at once with done 0.
  typedef struct {
    int      steps;
    int      in_flag;                  // route write finished while the core saw the ring flag
    int      before_read;              // after the flag, before the read reached the core
    int      after_read;               // with the read's toggle at the core
    int      unrequested;
    int      wrong;                    // read answered other than once with done 1 and ID
    int      unstarted;                // other than one access started for the read
    int      route_answered;
    int      bad;
    realtime first_bad;
    realtime last_bad;
  } withdrawn_tally_t;

  int withdrawals = 0;
  int failed_withdrawals = 0;

  task automatic withdrawn_step(input int wait_cycles, input bit core_reset_too, input realtime offset,
                                input string delay_name, inout withdrawn_tally_t tally);
    bit          answered;
    logic        done;
    logic [15:0] value;
    int          started;
    int          waited = 0;
    int          earlier_starts;
    int          earlier_unrequested;
    int          reads = 0;
    int          route_answers = 0;
    realtime     flag_edge;
    realtime     take_edge;
    bit          taken;
    string       where;
    bit          unrequested_here;
    bit          wrong_here;
    bit          unstarted_here;
    bit          route_here;

    // BOTH TOGGLES AT 0
    if (u_ring_node.req_toggle === 1'b1) begin
      ring_access(1'b0, ADDR_ID, 16'd0, answered, done, value, started);
      if (!answered) fail("no response to the read of ID that brings the toggles to 0");
    end

    // ROUTE WRITE HELD OPEN WITH TOGGLE 1
    table_hold = 1'b1;
    send_request(1'b1, ADDR_ROUTE_CMD, 16'h0001);
    while (u_csr.state != ACCESS_TABLE_WAIT && waited < 40) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_csr.state != ACCESS_TABLE_WAIT || u_csr.cmd_toggle !== 1'b1)
      fail($sformatf("the route write did not reach the table with toggle 1: access state %0d, toggle %b",
                     u_csr.state, u_csr.cmd_toggle));

    // RING RESET, READ, RELEASE OR CORE RESET
    quiet = 1'b1;
    sent.delete();
    earlier_starts = starts;
    earlier_unrequested = unrequested;
    finish_watch = !core_reset_too;
    @(posedge clk_ring);
    flag_edge = $realtime + FLAG_LAG;
    take_edge = flag_edge + (wait_cycles + 1) * RING_PERIOD;
    fork
      begin
        ring_rst <= 1'b1;
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        ring_rst <= 1'b0;
        @(posedge clk_ring);
        repeat (wait_cycles) @(posedge clk_ring);
        ring_in_valid <= 1'b1;
        ring_in_data <= {6'd0, 1'b0, 1'b0, 1'b0, ADDR_ID, 8'd0, 16'd0};
        requests++;
        @(posedge clk_ring);
        taken = u_ring_node.take === 1'b1;
        quiet = 1'b0;
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
      begin
        realtime target = core_reset_too ? flag_edge + offset : take_edge + offset;
        if (target > $realtime) #(target - $realtime);
        if (core_reset_too) begin
          @(posedge clk_core);
          core_rst <= 1'b1;
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          core_rst <= 1'b0;
        end else begin
          @(negedge clk_core);
          table_hold = 1'b0;
        end
      end
    join
    waited = 0;
    while (sent.size() == 0 && waited < 60) begin
      @(posedge clk_ring);
      waited++;
    end
    repeat (SETTLE) @(posedge clk_ring);
    table_hold = 1'b0;
    where = $sformatf("%s, read taken %0d ring cycles after the flag fell at %0.3f ns, %s %0.3f ns",
                      delay_name, wait_cycles + 1, flag_edge,
                      core_reset_too ? "core reset from the flag's fall plus" : "route write released from the take plus",
                      offset);
    if (flag_fall < flag_edge - 0.001 || flag_fall > flag_edge + 0.001)
      fail($sformatf("the ring node's reset flag fell at %0.3f ns: %s", flag_fall, where));
    if (!taken) fail($sformatf("the ring node did not take the read: %s", where));

    // WHEN THE ROUTE WRITE FINISHED
    if (!core_reset_too) begin
      if (finish_watch) fail($sformatf("the route write did not finish: %s", where));
      else if (finish_flag === 1'b1) tally.in_flag++;
      else if (finish_toggle === 1'b1) tally.after_read++;
      else tally.before_read++;
      finish_watch = 0;
    end

    // ONE ANSWER AND ONE ACCESS FOR THE READ, NONE FOR THE ROUTE WRITE
    foreach (sent[i]) begin
      if (sent[i][30:24] === ADDR_ROUTE_CMD) route_answers++;
      if (sent[i][30:24] === ADDR_ID && sent[i][32] === 1'b0) reads++;
    end
    started = starts - earlier_starts;
    unrequested_here = unrequested != earlier_unrequested;
    wrong_here = sent.size() != 1 || reads != 1 || sent[0][31] !== 1'b1 || sent[0][15:0] !== ID_VALUE;
    unstarted_here = started != 1 || u_csr.cmd_addr !== ADDR_ID || u_csr.cmd_write !== 1'b0;
    route_here = route_answers != 0;
    if (unrequested_here)
      fail($sformatf("%0d accesses started without a request: %s", unrequested - earlier_unrequested, where));
    if (wrong_here)
      fail($sformatf("%0d responses, %0d to the read, first done %b data %h: %s", sent.size(), reads,
                     sent.size() == 0 ? 1'bx : sent[0][31], sent.size() == 0 ? 16'hxxxx : sent[0][15:0], where));
    if (unstarted_here)
      fail($sformatf("%0d accesses started after the ring reset, the last to address %h write %b: %s",
                     started, u_csr.cmd_addr, u_csr.cmd_write, where));
    if (route_here) fail($sformatf("%0d responses to the withdrawn route write: %s", route_answers, where));
    if (u_csr.state != ACCESS_IDLE || u_ring_node.req_toggle !== ack_toggle)
      fail($sformatf("access state %0d, toggles %b and %b at the end: %s",
                     u_csr.state, u_ring_node.req_toggle, ack_toggle, where));

    tally.steps++;
    tally.unrequested += unrequested_here;
    tally.wrong += wrong_here;
    tally.unstarted += unstarted_here;
    tally.route_answered += route_here;
    if (unrequested_here || wrong_here || unstarted_here || route_here) begin
      if (tally.bad == 0 || offset < tally.first_bad) tally.first_bad = offset;
      if (tally.bad == 0 || offset > tally.last_bad) tally.last_bad = offset;
      tally.bad++;
    end
  endtask

  task automatic test_reset_overlap();
    realtime toggle_delays[5] = '{0.0, 0.3, 0.6, 0.0, 0.0};
    realtime flag_delays[5] = '{0.0, 0.0, 0.0, 0.3, 0.6};
    string   delay_names[5] = '{"no delay", "toggle 300 ps late", "toggle 600 ps late",
                                "flag 300 ps late", "flag 600 ps late"};
    int      in_flag = 0;
    int      before_read = 0;
    int      after_read = 0;
    sweep_t  sweeps[3];
    sweep_t  releases[2];
    sweep_t  core_resets[3];
    sweep_t  places[];

    // Offsets of the core reset from the flag's fall. Inside the ring reset the ring side is
    // at rest, so a coarser step does there.
    sweeps[0] = '{"ring reset begins in the core reset", -FLAG_LAG - CORE_RESET_NS - 0.7, -FLAG_LAG, 0.101};
    sweeps[1] = '{"core reset inside the ring reset", -FLAG_LAG, -20.0, 0.505};
    sweeps[2] = '{"ring flag falls near the core reset", -20.0, 4.0, 0.101};

    // Releases of the withdrawn route write from the read's take, and first edges of the core
    // reset from the flag's fall. A core reset from the ring reset's first edge on is too late
    // for the ring node to answer the route write, and the last ones end by the flag's fall.
    releases[0] = '{"released near the read", -6.0, 12.0, 0.709};
    releases[1] = '{"held long", 50.0, 450.0, 100.0};
    core_resets[0] = '{"core reset from the ring reset's start", -FLAG_LAG, -FLAG_LAG + 8.0, 0.505};
    core_resets[1] = '{"core reset inside the ring reset", -FLAG_LAG + 8.0, -24.0, 4.04};
    core_resets[2] = '{"core reset ending at the flag's fall", -24.0, -CORE_RESET_NS + 0.8, 0.505};

    for (int delay = 0; delay < 5; delay++) begin
      toggle_delay = toggle_delays[delay];
      flag_delay = flag_delays[delay];
      for (int open_access = 0; open_access < 2; open_access++) begin
        foreach (sweeps[s]) begin
          tally_t tally = '{0, 0, 0, 0, 0, 0.0, 0.0};
          for (realtime offset = sweeps[s].first; offset < sweeps[s].last; offset += sweeps[s].step)
            overlap_step(offset, open_access, delay_names[delay], tally);
          $display("RESULT reset_overlap %s, %s, %s: %0d offsets %0d ps apart from %0.3f ns, %0d started an access without a request, %0d left a core register changed, %0d lost the read after the resets%s",
                   delay_names[delay], open_access ? "route write open" : "no access open", sweeps[s].order,
                   tally.offsets, $rtoi(sweeps[s].step * 1000.0 + 0.5), sweeps[s].first,
                   tally.unrequested, tally.changed, tally.lost,
                   tally.bad == 0 ? "" : $sformatf(", core reset %0.3f to %0.3f ns after the flag fell",
                                                   tally.first_bad, tally.last_bad));
          overlaps += tally.offsets;
          unrequested_overlaps += tally.unrequested;
          lost_overlaps += tally.lost;
        end
      end

      for (int core_reset_too = 0; core_reset_too < 2; core_reset_too++) begin
        if (core_reset_too) places = core_resets;
        else places = releases;
        foreach (places[p]) begin
          withdrawn_tally_t tally = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0.0, 0.0};
          for (int wait_cycles = 0; wait_cycles < TAKE_WAITS; wait_cycles++)
            for (realtime offset = places[p].first; offset < places[p].last; offset += places[p].step)
              withdrawn_step(wait_cycles, core_reset_too, offset, delay_names[delay], tally);
          $display("RESULT reset_overlap %s, route write withdrawn, %s: %0d steps, read taken 1 to %0d ring cycles after the flag fell, %s %0d ps apart from %0.3f ns%s, %0d started an access without a request, %0d answered the read other than once with done 1 and ID, %0d started other than one access for it, %0d answered the route write%s",
                   delay_names[delay], places[p].order, tally.steps, TAKE_WAITS,
                   core_reset_too ? "core reset from the flag's fall plus" : "release from the take plus",
                   $rtoi(places[p].step * 1000.0 + 0.5), places[p].first,
                   core_reset_too ? "" : $sformatf(", route write finished %0d times in the ring flag, %0d before the read reached the core, %0d after",
                                                   tally.in_flag, tally.before_read, tally.after_read),
                   tally.unrequested, tally.wrong, tally.unstarted, tally.route_answered,
                   tally.bad == 0 ? "" : $sformatf(", failing from %0.3f to %0.3f ns", tally.first_bad, tally.last_bad));
          withdrawals += tally.steps;
          failed_withdrawals += tally.bad;
          in_flag += tally.in_flag;
          before_read += tally.before_read;
          after_read += tally.after_read;
        end
      end
    end

    // The release sweep must end the route write on each side of the read's arrival.
    if (in_flag == 0 || before_read == 0 || after_read == 0)
      fail($sformatf("the route write finished %0d times in the ring flag, %0d before the read reached the core, %0d after",
                     in_flag, before_read, after_read));
    summary = $sformatf("%0d overlaps of the ring and core resets, %0d started an access without a request, %0d lost the read after them, %0d route writes withdrawn by a ring reset, %0d failed a check",
                        overlaps, unrequested_overlaps, lost_overlaps, withdrawals, failed_withdrawals);
  endtask

  // MAIN
  initial begin
    #(0.001);
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    ring_rst <= 1'b0;
    core_rst <= 1'b0;
    repeat (8) @(posedge clk_ring);
    fork
      begin
        #(test_name == "answer" ? 20000.0 : 5000000.0);
        fail("watchdog: the run did not finish");
      end
      case (test_name)
        "answer": test_answer();
        "reset_overlap": test_reset_overlap();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    join_any
    $display("RUN %s seed %0d: %s", test_name, seed, summary);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
