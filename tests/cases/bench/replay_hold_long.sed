s/^  localparam int NAK_HOLD = 64;$/  localparam int NAK_HOLD = 96;/
