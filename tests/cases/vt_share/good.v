module buteo_rte (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3;

  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(a), .QN(n1));
  lane lane_0 (.a(n1), .y(n2));
  lane lane_1 (.a(n2), .y(n3));
  BUFx2_ASAP7_75t_L out_buf (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule

module lane (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_SL \g_stage[0].inv  (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L stage_1 (.A(n1), .Y(y));
  BUFx2_ASAP7_75t_L spare_0 (.A(1'b0), .Y());
  fakeregfile_64x64 health (.clk(a));
endmodule
