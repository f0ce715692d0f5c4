// Reset synchronizer from an asynchronous active-low pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic rst_pin;
  logic rst_synced;

  assign rst_pin = ~rst_n_in;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_pin),
    .q  (rst_synced)
  );

  // The tester drives reset straight from the pin in scan modes.
  assign rst = test_mode ? rst_pin : rst_synced;

endmodule
