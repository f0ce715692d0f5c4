`timescale 1ns/1ps

module clock_ctrl_tb;

  real port_period = 0.709;
  real scan_period = 10.0;
  int  seed = 1;

  logic port_clk = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic clk_out;

  clock_ctrl dut (
    .port_clk  (port_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out)
  );

  int    errors = 0;
  int    fast_pulses = 0;
  int    slow_pulses = 0;
  int    captures = 0;
  real   last_port_rise = -100.0;
  real   last_scan_rise = -100.0;
  real   last_out_edge = -100.0;
  real   fast_rise[$];
  real   shortest = 1000.0;
  bit    check_equal = 0;
  logic [31:0] state = 32'h1234_5678;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int random_below(int limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state % 32'(limit));
  endfunction

  // PORT CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", port_period));
    void'($value$plusargs("seed=%d", seed));
    state = state ^ 32'(seed * 32'h9E37_79B9);
    #(0.137);
    forever #(port_period / 2.0) port_clk = ~port_clk;
  end

  always @(posedge port_clk) last_port_rise = $realtime;
  always @(posedge scan_clk) last_scan_rise = $realtime;

  // PULSES AND GLITCHES ON CLK_OUT
  always @(clk_out) begin
    real width;
    width = $realtime - last_out_edge;
    if (last_out_edge > 0.0 && width < shortest) shortest = width;
    if (last_out_edge > 0.0 && width < port_period / 2.0 - 0.002)
      fail($sformatf("clk_out %s phase of %0.3f ns, shorter than half the port period", clk_out ? "low" : "high", width));
    last_out_edge = $realtime;
    if (clk_out === 1'b1) begin
      if ($realtime - last_scan_rise < 0.001)
        slow_pulses++;
      else if ($realtime - last_port_rise < 0.001) begin
        fast_pulses++;
        fast_rise.push_back($realtime);
      end else
        fail("clk_out rose away from every input clock edge");
    end else if (clk_out !== 1'b0 && $realtime > 5.0)
      fail("clk_out unknown");
  end

  // Functional mode passes the port clock
  always @(port_clk) begin
    #(0.005);
    if (check_equal && clk_out !== port_clk) fail("clk_out differs from port_clk in functional mode");
  end

  // TESTER ACTIONS
  task automatic scan_pulses(int count);
    repeat (count) begin
      #(scan_period / 2.0) scan_clk = 1;
      #(scan_period / 2.0) scan_clk = 0;
    end
  endtask

  task automatic wait_port(int count);
    repeat (count) @(posedge port_clk);
  endtask

  task automatic functional_window(int cycles);
    int fast_before;
    int slow_before;
    wait_port(8);
    #(random_below(100) * port_period / 100.0);
    check_equal = 1;
    fast_before = fast_pulses;
    slow_before = slow_pulses;
    wait_port(cycles);
    check_equal = 0;
    if (fast_pulses - fast_before < cycles - 1 || fast_pulses - fast_before > cycles + 1)
      fail($sformatf("%0d clk_out pulses in %0d port cycles of functional mode", fast_pulses - fast_before, cycles));
    if (slow_pulses != slow_before) fail("scan clock pulse in functional mode");
  endtask

  // Shift after the scan side has switched, every scan pulse and nothing else
  task automatic shift_window(int count);
    int fast_before = fast_pulses;
    int slow_before = slow_pulses;
    scan_pulses(count);
    if (fast_pulses != fast_before) fail($sformatf("%0d port clock pulses in shift", fast_pulses - fast_before));
    if (slow_pulses - slow_before != count)
      fail($sformatf("%0d clk_out pulses for %0d scan pulses in shift", slow_pulses - slow_before, count));
  endtask

  task automatic capture();
    int fast_before = fast_pulses;
    int slow_before = slow_pulses;
    int first = fast_rise.size();
    #(1.0 + random_below(20) * 0.1);
    scan_en = 0;
    wait_port(40 + random_below(20));
    #(random_below(100) * port_period / 100.0);
    scan_en = 1;
    captures++;
    if (fast_pulses - fast_before != 2)
      fail($sformatf("capture %0d gave %0d port clock pulses, two expected", captures, fast_pulses - fast_before));
    else if (fast_rise[first + 1] - fast_rise[first] > port_period + 0.003 ||
             fast_rise[first + 1] - fast_rise[first] < port_period - 0.003)
      fail($sformatf("capture pulses %0.3f ns apart, not at full rate", fast_rise[first + 1] - fast_rise[first]));
    if (slow_pulses != slow_before) fail("scan clock pulse in capture");
  endtask

  task automatic enter_test();
    #(random_below(100) * port_period / 100.0);
    test_mode = 1;
    scan_en = 1;
    #(random_below(30) * 0.1);
  endtask

  task automatic leave_test();
    #(1.0 + random_below(30) * 0.1);
    test_mode = 0;
    scan_en = 0;
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        #(20000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The controller's flops start from whatever state they power up in
    wait_port(4);
    functional_window(60);

    for (int round = 0; round < 4; round++) begin
      enter_test();
      scan_pulses(4);
      shift_window(8 + random_below(10));
      for (int i = 0; i < 3; i++) begin
        capture();
        scan_pulses(4);
        shift_window(5 + random_below(10));
      end
      leave_test();
      functional_window(40 + random_below(40));
    end

    // Capture straight after entering test mode from functional mode
    enter_test();
    scan_pulses(4);
    capture();
    scan_pulses(4);
    shift_window(6);
    leave_test();
    functional_window(30);

    $display("clock_ctrl: port period %0.3f ns, %0d captures, %0d port pulses, %0d scan pulses, shortest phase %0.3f ns",
             port_period, captures, fast_pulses, slow_pulses, shortest);
    $display("checked: two full-rate pulses per capture, none in shift, clk_out equal to port_clk in functional mode");
    $display("checked: no clk_out phase shorter than half the port period across mode changes");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
