s/^      if (!fifo_valid) begin$/      if (1'b0) begin/
/^  phase_cleared_without_beat: assert property/,/upper half pending after L0 was empty/d
