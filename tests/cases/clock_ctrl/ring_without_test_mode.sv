// Ring clock mux whose ring side opens only through the synchronized fall of scan_en, without the test_mode term.
module clock_mux_ring (
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic shift;
  logic ring_open;
  logic ring_open_sync;
  logic ring_open_hold;
  logic ring_enable;
  logic scan_enable;
  logic ring_gated;
  logic scan_gated;

  // RING SIDE
  // The synchronizer runs on the free-running ring clock and stays off the
  // scan chains. It opens the ring gate at least three ring cycles (12 ns) after
  // scan_en falls, after the scan gate has closed.
  assign shift = test_mode & scan_en;
  assign ring_open = ~scan_en;

  sync_2ff #(.WIDTH(1)) u_sync_ring_open (
    .clk(clk_ring),
    .d  (ring_open),
    .q  (ring_open_sync)
  );

  // The enable comes from a flop, because timing analysis holds test_mode by
  // case analysis and passes no edge through a gate whose enable is a
  // constant.
  always_ff @(posedge clk_ring) begin
    ring_open_hold <= ring_open_sync;
  end

  assign ring_enable = ring_open_hold;

  // SCAN SIDE
  // The ring gate closes up to four ring cycles (16 ns) after scan_en rises,
  // so the tester keeps scan_clk low for two scan periods after raising
  // scan_en.
  assign scan_enable = shift;

  // CLOCK GATES
  clock_gate u_gate_ring (
    .clk      (clk_ring),
    .enable   (ring_enable),
    .test_en  (1'b0),
    .gated_clk(ring_gated)
  );

  clock_gate u_gate_scan (
    .clk      (scan_clk),
    .enable   (scan_enable),
    .test_en  (1'b0),
    .gated_clk(scan_gated)
  );

  clock_or u_or (
    .clk_a  (ring_gated),
    .clk_b  (scan_gated),
    .clk_out(clk_out)
  );

endmodule
