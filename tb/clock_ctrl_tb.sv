`timescale 1ns/1ps

// Pulses on one clock net, sorted by source from the width of their high
// phase, since with delays an output edge lags its input edge.
module clock_monitor (
  input logic clk
);

  string name = "";
  real   port_period = 0.709;
  real   scan_period = 10.0;
  real   min_pulse = 0.100;
  real   phase_allowance = 0.002;
  bit    armed = 0;

  int    errors = 0;
  int    glitches = 0;
  real   last_edge = -1.0;
  real   last_rise = -1.0;
  real   shortest_high = 1.0e9;
  real   shortest_low = 1.0e9;
  real   port_rises[$];
  real   scan_rises[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("MISMATCH at %0.3f ns: %s %s", $realtime, name, message);
  endfunction

  always @(clk) begin
    real width;
    width = $realtime - last_edge;
    if (armed && clk !== 1'b0 && clk !== 1'b1)
      fail("unknown");
    if (armed && last_edge >= 0.0) begin
      if (clk === 1'b1 && width < shortest_low) shortest_low = width;
      if (clk === 1'b0 && width < shortest_high) shortest_high = width;
      if (width < min_pulse) begin
        glitches++;
        fail($sformatf("glitch: %s phase of %0.3f ns, under the %0.3f ns minimum pulse width",
                       clk ? "low" : "high", width, min_pulse));
      end else if (width < port_period / 2.0 - phase_allowance)
        fail($sformatf("%s phase of %0.3f ns, shorter than half the port period", clk ? "low" : "high", width));
    end
    last_edge = $realtime;
    if (clk === 1'b1) last_rise = $realtime;
    if (armed && clk === 1'b0 && last_rise >= 0.0) begin
      if (width > (port_period + scan_period) / 4.0) scan_rises.push_back(last_rise);
      else port_rises.push_back(last_rise);
    end
  end

  // Port pulses whose rise, less the latency, falls in [from, to)
  function automatic int port_pulses(real from, real to, real latency);
    int count = 0;
    foreach (port_rises[i])
      if (port_rises[i] - latency >= from && port_rises[i] - latency < to) count++;
    return count;
  endfunction

  function automatic int scan_pulses(real from, real to);
    int count = 0;
    foreach (scan_rises[i])
      if (scan_rises[i] >= from && scan_rises[i] < to) count++;
    return count;
  endfunction

  // Rise of the first port pulse after a time, less the latency, or -1
  function automatic real first_port(real from, real latency);
    foreach (port_rises[i])
      if (port_rises[i] - latency >= from) return port_rises[i];
    return -1.0;
  endfunction

  function automatic real last_port(real limit, real latency);
    real found = -1.0;
    foreach (port_rises[i])
      if (port_rises[i] - latency < limit) found = port_rises[i];
    return found;
  endfunction

endmodule


module clock_ctrl_tb;

  real port_period = 0.709;
  real scan_period = 10.0;
  real port_start = 0.137;
  real min_pulse = 0.100;      // tree minimum pulse width at SS
  real phase_allowance = 0.002;
  real edge_window = 0.002;    // an input change this close to a port rise may be seen at either side
  real spacing_tolerance = 0.003;
  int  seed = 1;
  bit  ring = 0;

  logic port_clk = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  wire  clk_out;
  wire  sink_clk;

  clock_unit dut (
    .port_clk  (port_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out),
    .sink_clk  (sink_clk)
  );

  clock_monitor out_monitor (.clk(clk_out));
  clock_monitor sink_monitor (.clk(sink_clk));

  int  errors = 0;
  int  captures = 0;
  int  test_exits = 0;
  real latency[2];
  real spacing_low[2] = '{1.0e9, 1.0e9};
  real spacing_high[2] = '{0.0, 0.0};
  real offset = 0.0;
  real shift_entered = 0.0;    // last change that selected the scan clock
  int  steps = 36;
  int  rounds = 12;
  int  traced[string];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // PORT CLOCK
  // Edges are placed from the start time, so the rounding of each half
  // period to 1 ps never adds up over the run.
  initial begin
    int edge_count;
    edge_count = 0;
    void'($value$plusargs("period_ns=%f", port_period));
    void'($value$plusargs("seed=%d", seed));
    ring = $test$plusargs("ring");
    #(port_start);
    forever begin
      edge_count++;
      #(port_start + edge_count * port_period / 2.0 - $realtime) port_clk = ~port_clk;
    end
  end

  function automatic real port_rise(int index);
    return port_start + port_period / 2.0 + index * port_period;
  endfunction

  // Index of the first port rise at or after a time. Edges stand on the
  // 1 ps grid, so a rise up to 2 ps early still counts.
  function automatic int rise_after(real time_ns);
    return $ceil((time_ns - port_rise(0) - 0.002) / port_period);
  endfunction

  // Delay from the last port rise to a time
  function automatic real since_rise(real time_ns);
    return time_ns - port_rise($floor((time_ns - port_rise(0) + 0.002) / port_period));
  endfunction

  // An input change shortly after a port rise can still be taken at that
  // rise, and one shortly before a rise can miss it.
  function automatic bit just_after_rise(real time_ns);
    return since_rise(time_ns) < edge_window;
  endfunction

  function automatic bit just_before_rise(real time_ns);
    return port_rise(rise_after(time_ns)) - time_ns < edge_window;
  endfunction

  // SWEEPS
  // Step k of a sweep over one period, shifted by the seed so that each
  // seed covers other phases.
  function automatic real phase(int k, real period);
    return ((k % steps) + offset) / steps * period;
  endfunction

  task automatic at_port_phase(int k);
    @(posedge port_clk);
    #(phase(k, port_period));
  endtask

  // WAVEFORM EXCERPTS
  // The first event of each kind prints its input change and the next
  // output edges, each rise with the port rise that it follows.
  int  trace_left = 0;
  real trace_origin;
  string trace_kind;

  task automatic trace(string kind, string change);
    if (traced.exists(kind)) return;
    traced[kind] = 1;
    trace_kind = kind;
    trace_origin = $realtime;
    trace_left = 8;
    $display("TRACE %s: %s at %0.3f ns", kind, change, $realtime);
  endtask

  function automatic void trace_edge(int net, logic value);
    string rise_text = "";
    if (trace_left == 0 || $realtime <= trace_origin) return;
    trace_left--;
    if (value === 1'b1 && since_rise($realtime - latency[net]) < 0.005)
      rise_text = $sformatf("  port rise %0d after the change", rise_after($realtime - latency[net]) - rise_after(trace_origin) + 1);
    else if (value === 1'b1)
      rise_text = "  scan clock";
    $display("TRACE %s:   %10.3f ns  +%8.3f  %s %b%s", trace_kind, $realtime, $realtime - trace_origin,
             net ? "sink_clk" : "clk_out ", value, rise_text);
  endfunction

  always @(clk_out) trace_edge(0, clk_out);
  always @(sink_clk) trace_edge(1, sink_clk);

  // CHECKS ON BOTH NETS
  function automatic int port_pulses(int net, real from, real to);
    return net ? sink_monitor.port_pulses(from, to, latency[1]) : out_monitor.port_pulses(from, to, latency[0]);
  endfunction

  function automatic real first_port(int net, real from);
    return net ? sink_monitor.first_port(from, latency[1]) : out_monitor.first_port(from, latency[0]);
  endfunction

  function automatic string net_name(int net);
    return net ? "sink_clk" : "clk_out";
  endfunction

  // Every port rise from first to last reaches both nets
  task automatic expect_port_run(string what, int first, int last);
    for (int net = 0; net < 2; net++) begin
      int seen = port_pulses(net, port_rise(first) - port_period / 2.0, port_rise(last) + port_period / 2.0);
      if (seen != last - first + 1)
        fail($sformatf("%s: %0d port pulses at %s on port rises %0d to %0d, %0d expected",
                       what, seen, net_name(net), first, last, last - first + 1));
    end
  endtask

  // The first port pulse after a change comes on the given port rise after
  // it, or one rise off where the change lay within the edge window of a
  // rise. Returns the index of that rise on clk_out, or -1.
  task automatic expect_first_pulse(string what, real change, int rises_after, output int found);
    int base = rise_after(change);
    found = -1;
    for (int net = 0; net < 2; net++) begin
      real first_rise = first_port(net, change);
      int index;
      if (first_rise < 0.0) begin
        fail($sformatf("%s: no port pulse at %s after %0.3f ns", what, net_name(net), change));
        continue;
      end
      index = rise_after(first_rise - latency[net]);
      if (net == 0) found = index;
      if (index - base + 1 != rises_after &&
          !(just_before_rise(change) && index - base + 1 == rises_after + 1) &&
          !(just_after_rise(change) && index - base + 1 == rises_after - 1))
        fail($sformatf("%s: first port pulse at %s on port rise %0d after %0.3f ns, rise %0d expected",
                       what, net_name(net), index - base + 1, change, rises_after));
    end
  endtask

  task automatic expect_no_scan(string what, real from, real to);
    if (out_monitor.scan_pulses(from, to) != 0 || sink_monitor.scan_pulses(from, to) != 0)
      fail($sformatf("%s: scan clock pulse between %0.3f and %0.3f ns", what, from, to));
  endtask

  // TESTER ACTIONS
  // The tester keeps scan_clk low for two scan periods after raising
  // scan_en and from the fall of test_mode on.
  task automatic scan_pulse();
    #(scan_period / 2.0) scan_clk = 1;
    #(scan_period / 2.0) scan_clk = 0;
  endtask

  task automatic wait_port(int count);
    repeat (count) @(posedge port_clk);
  endtask

  task automatic functional_window(int cycles);
    int first;
    wait_port(8);
    first = rise_after($realtime) + 1;
    wait_port(cycles);
    #(2.0 * port_period);
    expect_port_run("functional mode", first, first + cycles - 1);
    expect_no_scan("functional mode", port_rise(first), $realtime);
  endtask

  // Shift: every scan pulse, and no port pulse from four port cycles after
  // the scan clock was selected
  task automatic shift_window(int count, int k);
    real start;
    #(2.0 * scan_period + phase(k * 11, scan_period));
    start = $realtime;
    repeat (count) scan_pulse();
    #(1.0);
    for (int net = 0; net < 2; net++) begin
      int port_count = port_pulses(net, shift_entered + 4.0 * port_period, $realtime);
      int scan_count = net ? sink_monitor.scan_pulses(start, $realtime) : out_monitor.scan_pulses(start, $realtime);
      if (port_count != 0) fail($sformatf("%0d port clock pulses at %s in shift", port_count, net_name(net)));
      if (scan_count != count)
        fail($sformatf("%0d scan pulses at %s for %0d in shift", scan_count, net_name(net), count));
    end
  endtask

  task automatic raise_scan_en(int k);
    at_port_phase(k * 5);
    scan_en = 1;
    shift_entered = $realtime;
    trace("shift", "scan_en rises");
  endtask

  // Two pulses at the full port rate from the fall of scan_en to the end of
  // the check, the first at least ten port cycles after the fall
  task automatic check_pair(int net, real fall, real finish);
    real first;
    real second;
    real spacing;
    int  count = port_pulses(net, fall, finish);
    if (count != 2) begin
      fail($sformatf("capture %0d gave %0d port pulses at %s, two expected", captures, count, net_name(net)));
      return;
    end
    first = first_port(net, fall);
    second = first_port(net, first - latency[net] + 1.0e-3);
    spacing = second - first;
    if (spacing < spacing_low[net]) spacing_low[net] = spacing;
    if (spacing > spacing_high[net]) spacing_high[net] = spacing;
    if (spacing > port_period + spacing_tolerance || spacing < port_period - spacing_tolerance)
      fail($sformatf("capture pulses %0.3f ns apart at %s, not at full rate", spacing, net_name(net)));
    if (first - latency[net] - fall < 10.0 * port_period)
      fail($sformatf("first capture pulse at %s %0.3f ns after scan_en falls", net_name(net), first - latency[net] - fall));
  endtask

  // CAPTURE
  // scan_en falls during the last shift pulse at step k of the scan period,
  // and that pulse starts at step 7k of the port period. The capture ends
  // with scan_en rising, or with test_mode falling where leave is set; the
  // time of that change is returned.
  task automatic capture(int k, bit leave, output real finish);
    real fall;
    real scan_rise;
    real quiet;
    int  first;
    at_port_phase(k * 7);
    scan_rise = $realtime + scan_period / 2.0;
    fork
      scan_pulse();
      begin
        #(phase(k, scan_period));
        scan_en = 0;
        fall = $realtime;
        trace("capture", "scan_en falls");
      end
    join
    wait_port(ring ? 14 : 40);
    at_port_phase(k * 5);
    finish = $realtime;
    if (leave) test_mode = 0;
    else begin
      scan_en = 1;
      shift_entered = finish;
    end
    captures++;
    #(4.0 * port_period + 1.0);
    // A scan pulse may still pass if scan_en fell within the edge window
    // before its rise, and one that rose before the fall may reach the
    // nets after it.
    quiet = fall;
    if (fall > scan_rise - edge_window && fall < scan_rise + 1.0) quiet = scan_rise + 1.0;
    expect_no_scan("capture", quiet, finish);
    if (ring) begin
      // The ring side opens at the fourth ring rise after scan_en falls and
      // passes every ring edge until it closes, at most four ring cycles
      // after scan_en rises.
      expect_first_pulse("capture", fall, 4, first);
      if (first >= 0 && !leave) begin
        expect_port_run("capture", first, rise_after(finish) - 1);
        if (out_monitor.last_port($realtime, latency[0]) - latency[0] > finish + 4.0 * port_period)
          fail("ring pulse more than four ring cycles after scan_en rises");
      end
    end else begin
      // After test_mode falls the port clock runs again
      check_pair(0, fall, leave ? finish : $realtime);
      check_pair(1, fall, leave ? finish : $realtime);
    end
  endtask

  // ENTERING AND LEAVING TEST MODE
  // 0: test_mode and scan_en rise together; 1: test_mode first;
  // 2: scan_en first
  task automatic enter_test(int variant, int k);
    at_port_phase(k);
    case (variant)
      0: begin
        test_mode = 1;
        scan_en = 1;
        shift_entered = $realtime;
        trace("enter", "test_mode and scan_en rise");
      end
      1: begin
        test_mode = 1;
        trace("test_mode_rise", "test_mode rises alone");
        wait_port(20);
        raise_scan_en(k);
      end
      default: begin
        scan_en = 1;
        wait_port(20);
        at_port_phase(k + 3);
        test_mode = 1;
        shift_entered = $realtime;
        trace("test_mode_rise_shift", "test_mode rises with scan_en high");
      end
    endcase
  endtask

  // 0: test_mode and scan_en fall together; 1: test_mode falls alone in
  // shift; 2: test_mode falls after a capture, with scan_en low. The port
  // side opens at the second port rise after test_mode falls, whatever
  // scan_en does.
  task automatic leave_test(int variant, int k);
    real fall;
    int  first;
    int  last;
    if (variant == 2) begin
      capture(k + 17, 1, fall);
      trace("test_mode_fall_capture", "test_mode falls after a capture");
    end else begin
      at_port_phase(k * 13);
      fall = $realtime;
      test_mode = 0;
      if (variant == 0) begin
        scan_en = 0;
        trace("leave", "test_mode and scan_en fall");
      end else
        trace("test_mode_fall_shift", "test_mode falls, scan_en stays high");
    end
    test_exits++;
    wait_port(ring ? 12 : 30);
    last = rise_after($realtime) - 1;
    #(2.0 * port_period);
    if (ring && variant == 2) begin
      // The ring side was open through the capture and stays open
      first = rise_after(fall);
      expect_port_run("test_mode falls", first - 4, last);
    end else begin
      expect_first_pulse("test_mode falls", fall, 2, first);
      if (first >= 0) expect_port_run("test_mode falls", first, last);
    end
    expect_no_scan("test_mode falls", fall, $realtime);
    if (variant == 1) begin
      at_port_phase(k * 3);
      scan_en = 0;
      trace("scan_en_fall_functional", "scan_en falls in functional mode");
    end
  endtask

  // SEQUENCE
  initial begin
    int k;
    k = 0;
    void'($value$plusargs("min_pulse_ns=%f", min_pulse));
    void'($value$plusargs("phase_allowance_ns=%f", phase_allowance));
    void'($value$plusargs("edge_window_ns=%f", edge_window));
    void'($value$plusargs("spacing_tolerance_ns=%f", spacing_tolerance));
    #0;
    offset = ((seed * 0.618034) - $floor(seed * 0.618034));
    out_monitor.name = "clk_out";
    sink_monitor.name = "sink_clk";
    out_monitor.port_period = port_period;
    sink_monitor.port_period = port_period;
    out_monitor.scan_period = scan_period;
    sink_monitor.scan_period = scan_period;
    out_monitor.min_pulse = min_pulse;
    sink_monitor.min_pulse = min_pulse;
    out_monitor.phase_allowance = phase_allowance;
    sink_monitor.phase_allowance = phase_allowance;

    fork
      begin
        #(60000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // In an annotated run the clock nets stay unknown until the first edge
    // has passed the tree, and a flop whose input settles before that turns
    // unknown. A scan_en pulse in functional mode clears the pulse counter.
    if ($test$plusargs("clear_start")) begin
      wait_port(4);
      scan_en = 1;
      wait_port(6);
      scan_en = 0;
    end

    // Latency from the port pin to each net, from the functional clock
    wait_port(16);
    out_monitor.armed = 1;
    sink_monitor.armed = 1;
    wait_port(8);
    latency[0] = since_rise(out_monitor.last_rise);
    latency[1] = since_rise(sink_monitor.last_rise);
    foreach (latency[net])
      if (latency[net] < 0.0) latency[net] = 0.0;
    functional_window(60);

    for (int round = 0; round < rounds; round++) begin
      enter_test(round % 3, k);
      shift_window(4 + round % 3, k);
      for (int i = 0; i < 3; i++) begin
        real finish;
        capture(k, 0, finish);
        shift_window(3 + i, k);
        k++;
      end
      leave_test((round / 3) % 3, round);
      functional_window(40);
    end

    $display("clock_ctrl: %s, port period %0.3f ns, %0d captures, %0d test mode exits, %0d port pulses, %0d scan pulses",
             ring ? "ring clock mux" : "controller", port_period, captures, test_exits,
             out_monitor.port_rises.size(), out_monitor.scan_rises.size());
    $display("RESULT clk_out latency %0.3f spacing %0.3f %0.3f shortest_high %0.3f shortest_low %0.3f glitches %0d",
             latency[0], ring ? 0.0 : spacing_low[0], ring ? 0.0 : spacing_high[0],
             out_monitor.shortest_high, out_monitor.shortest_low, out_monitor.glitches);
    $display("RESULT sink_clk latency %0.3f spacing %0.3f %0.3f shortest_high %0.3f shortest_low %0.3f glitches %0d",
             latency[1], ring ? 0.0 : spacing_low[1], ring ? 0.0 : spacing_high[1],
             sink_monitor.shortest_high, sink_monitor.shortest_low, sink_monitor.glitches);
    errors += out_monitor.errors + sink_monitor.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
