`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real SCAN_PERIOD = 10.0;

  logic         clk_core = 0;
  logic         clk_link = 0;
  logic         clk_ring = 0;
  logic         scan_clk = 0;
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  buteo_rte dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_link_n    (1'b1),
    .rst_ring_n    (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       ('0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_data      (),
    .nak_valid     (1'b0),
    .nak_ready     (),
    .nak_data      ('0),
    .evt_valid     (1'b0),
    .evt_ready     (),
    .evt_prefix    ('0),
    .evt_len       ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PORT CLOCKS
  // The clock controllers run on the free-running port clocks in every mode.
  always #(0.709 / 2.0) clk_core = ~clk_core;
  always #(1.0 / 2.0) clk_link = ~clk_link;
  always #(4.0 / 2.0) clk_ring = ~clk_ring;

  int          length[CHAINS];
  bit          invert[CHAINS];
  int          first_known[CHAINS];
  int          mismatches[CHAINS];
  int          compared[CHAINS];
  bit          applied[CHAINS][];
  logic [31:0] state = 32'h2545_F491;
  int          seed = 1;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  initial begin
    int cycles;
    int longest;
    void'($value$plusargs("seed=%d", seed));
    state = state ^ 32'(seed * 32'h9E37_79B9);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      invert[c] = 0;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]));
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", c), invert[c]));
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN setup: chain %0d length %0d not given or out of range", c, length[c]);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      first_known[c] = -1;
      mismatches[c] = 0;
      compared[c] = 0;
    end

    // Load one full chain length and unload it while the next pattern goes in
    cycles = 2 * longest + 16;
    for (int c = 0; c < CHAINS; c++) applied[c] = new[cycles + 1];

    // The ring switch closes its ring side up to four ring cycles after
    // scan_en rises, so shifting starts well after that.
    #(10 * SCAN_PERIOD);

    for (int n = 1; n <= cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        applied[c][n] = next_bit();
        scan_in[c] = applied[c][n];
      end
      #(SCAN_PERIOD / 2.0 - 1.0);
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      #(1.0);

      // After edge n the last flop holds the bit applied before edge n - length + 1
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = n;
        if (n >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (applied[c][n - length[c] + 1] ^ invert[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= 3)
              $display("SCAN mismatch: chain %0d shift %0d scan_out %b, expected %b", c, n, scan_out[c],
                       applied[c][n - length[c] + 1] ^ invert[c]);
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d length %0d first_known %0d invert %0d compared %0d mismatches %0d",
               c, length[c], first_known[c], invert[c], compared[c], mismatches[c]);
    $display("SCAN done %0d shifts", cycles);
    $finish;
  end

endmodule
