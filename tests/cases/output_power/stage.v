module buteo_rte (clk_core,
    out_ready,
    scan_en,
    go_in,
    valid_in,
    head_in,
    out_data);
 input clk_core;
 input out_ready;
 input scan_en;
 input go_in;
 input valid_in;
 input [3:0] head_in;
 output [3:0] out_data;

 wire clk_leaf;
 wire go;
 wire go_buffered;
 wire valid;
 wire ready_buffered;
 wire take;
 wire select;
 wire hold;
 wire gclk_0;
 wire gclk_0_leaf;
 wire gclk_1;
 wire gclk_1_copy;
 wire head_n_0;
 wire head_n_1;
 wire head_n_2;
 wire head_n_3;
 wire head_0;
 wire head_1;
 wire head_2;
 wire head_3;
 wire d_0;
 wire d_1;
 wire d_2;
 wire d_3;
 wire qn_0;
 wire qn_1;
 wire qn_2;
 wire qn_3;
 wire q_0;
 wire q_1;
 wire q_2;
 wire q_3;

 BUFx4_ASAP7_75t_SL clkbuf_leaf_1_clk_core (.A(clk_core),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_L \u_egress.go_q  (.CLK(clk_leaf),
    .D(go_in),
    .QN(go));
 DFFHQNx1_ASAP7_75t_L \u_egress.out_valid_q  (.CLK(clk_leaf),
    .D(valid_in),
    .QN(valid));
 ICGx1_ASAP7_75t_SL \u_egress.g_out[0].u_gate.u_icg  (.CLK(clk_leaf),
    .ENA(go),
    .SE(scan_en),
    .GCLK(gclk_0));
 ICGx1_ASAP7_75t_SL \u_egress.g_out[1].u_gate.u_icg  (.CLK(clk_leaf),
    .ENA(go),
    .SE(scan_en),
    .GCLK(gclk_1));
 ICGx1_ASAP7_75t_L clone_1_u_egress_g_out_1__u_gate_u_icg (.CLK(clk_leaf),
    .ENA(go_buffered),
    .SE(scan_en),
    .GCLK(gclk_1_copy));
 BUFx2_ASAP7_75t_L clkgate_enable1 (.A(go),
    .Y(go_buffered));
 BUFx4_ASAP7_75t_SL clkbuf_leaf_0_gclk_0 (.A(gclk_0),
    .Y(gclk_0_leaf));
 BUFx2_ASAP7_75t_SL input1 (.A(out_ready),
    .Y(ready_buffered));
 AND2x2_ASAP7_75t_SL take_gate (.A(ready_buffered),
    .B(valid),
    .Y(take));
 BUFx2_ASAP7_75t_SL rebuffer1 (.A(take),
    .Y(select));
 INVx1_ASAP7_75t_SL rebuffer2 (.A(take),
    .Y(hold));
 DFFHQNx1_ASAP7_75t_L \u_egress.l7_data[0]$_DFF_P_  (.CLK(clk_core),
    .D(head_in[0]),
    .QN(head_n_0));
 DFFHQNx1_ASAP7_75t_L \u_egress.l7_data[1]$_DFF_P_  (.CLK(clk_core),
    .D(head_in[1]),
    .QN(head_n_1));
 DFFHQNx1_ASAP7_75t_L \u_egress.l7_data[32]$_DFF_P_  (.CLK(clk_core),
    .D(head_in[2]),
    .QN(head_n_2));
 DFFHQNx1_ASAP7_75t_L \u_egress.l7_data[33]$_DFF_P_  (.CLK(clk_core),
    .D(head_in[3]),
    .QN(head_n_3));
 INVx1_ASAP7_75t_L head_inv_0 (.A(head_n_0),
    .Y(head_0));
 INVx1_ASAP7_75t_L head_inv_1 (.A(head_n_1),
    .Y(head_1));
 INVx1_ASAP7_75t_L head_inv_2 (.A(head_n_2),
    .Y(head_2));
 INVx1_ASAP7_75t_L head_inv_3 (.A(head_n_3),
    .Y(head_3));
 AO22x1_ASAP7_75t_SL mux_0 (.A1(select),
    .A2(head_0),
    .B1(q_0),
    .B2(hold),
    .Y(d_0));
 AO22x1_ASAP7_75t_SL mux_1 (.A1(select),
    .A2(head_1),
    .B1(q_1),
    .B2(hold),
    .Y(d_1));
 AO22x1_ASAP7_75t_SL mux_2 (.A1(select),
    .A2(head_2),
    .B1(q_2),
    .B2(hold),
    .Y(d_2));
 AO22x1_ASAP7_75t_SL mux_3 (.A1(select),
    .A2(head_3),
    .B1(q_3),
    .B2(hold),
    .Y(d_3));
 SDFHx1_ASAP7_75t_L \u_egress.g_out[0].data_q[0]$_DFFE_PP_  (.CLK(gclk_0_leaf),
    .D(d_0),
    .SE(scan_en),
    .SI(go_in),
    .QN(qn_0));
 SDFHx1_ASAP7_75t_L \u_egress.g_out[0].data_q[1]$_DFFE_PP_  (.CLK(gclk_0_leaf),
    .D(d_1),
    .SE(scan_en),
    .SI(qn_0),
    .QN(qn_1));
 SDFHx1_ASAP7_75t_L \u_egress.g_out[1].data_q[0]$_DFFE_PP_  (.CLK(gclk_1),
    .D(d_2),
    .SE(scan_en),
    .SI(qn_1),
    .QN(qn_2));
 SDFHx1_ASAP7_75t_L \u_egress.g_out[1].data_q[1]$_DFFE_PP_  (.CLK(gclk_1_copy),
    .D(d_3),
    .SE(scan_en),
    .SI(qn_2),
    .QN(qn_3));
 INVx1_ASAP7_75t_L q_inv_0 (.A(qn_0),
    .Y(q_0));
 INVx1_ASAP7_75t_L q_inv_1 (.A(qn_1),
    .Y(q_1));
 INVx1_ASAP7_75t_L q_inv_2 (.A(qn_2),
    .Y(q_2));
 INVx1_ASAP7_75t_L q_inv_3 (.A(qn_3),
    .Y(q_3));
 BUFx2_ASAP7_75t_L output0 (.A(q_0),
    .Y(out_data[0]));
 BUFx2_ASAP7_75t_L output1 (.A(q_1),
    .Y(out_data[1]));
 BUFx2_ASAP7_75t_L output2 (.A(q_2),
    .Y(out_data[2]));
 BUFx2_ASAP7_75t_L output3 (.A(q_3),
    .Y(out_data[3]));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
