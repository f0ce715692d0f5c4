s/^  sync_2ff #(.WIDTH(7)) u_sync_write_ptr ($/  logic [6:0] write_ptr_late;\n\n  always_ff @(posedge clk_core) begin\n    write_ptr_late <= write_ptr_gray;\n  end\n\n  sync_2ff #(.WIDTH(7)) u_sync_write_ptr (/
s/^    \.d  (write_ptr_gray),$/    .d  (write_ptr_late),/
