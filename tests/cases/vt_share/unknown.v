module buteo_rte (a, y);
  input a;
  output y;
  wire n1;

  BUFx2_ASAP7_75t_L in_buf (.A(a), .Y(n1));
  BUFX2 out_buf (.A(n1), .Y(y));
endmodule
