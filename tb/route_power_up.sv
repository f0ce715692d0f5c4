`timescale 1ns/1ps

// Route tables power up with arbitrary but known bits, as the macros do in
// silicon. A scan pass reads every destination, also those never written, and
// in four states such a word turns the scanner's clear into an unknown write.
// Every stack that was never written has health 0 after reset, so whatever it
// holds cannot change a lookup.
module route_power_up;
  initial begin
    int unsigned seed;
    seed = 32'h5EED_0000;
    foreach (fakeram_256x128.mem[address]) begin
      seed = seed * 32'd1103515245 + 32'd12345 + 32'(address);
      fakeram_256x128.mem[address] = {seed, seed ^ 32'hA5A5_A5A5, ~seed, seed ^ 32'h0F0F_0F0F};
    end
  end
endmodule

bind fakeram_256x128 route_power_up u_power_up ();
