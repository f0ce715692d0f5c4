s/\.clk      (read_clk),/.clk      (write_clk),/
