module buteo_rte (clk_core,
    clk_link,
    clk_ring,
    scan_clk,
    rst_core_n,
    rst_link_n,
    rst_ring_n,
    in_valid,
    in_data,
    out_ready,
    nak_valid,
    nak_data,
    evt_valid,
    evt_prefix,
    evt_len,
    ring_in_valid,
    ring_in_data,
    test_mode,
    scan_en,
    scan_in,
    in_ready,
    out_valid,
    out_data,
    nak_ready,
    evt_ready,
    ring_out_valid,
    ring_out_data,
    scan_out);
 input clk_core;
 input clk_link;
 input clk_ring;
 input scan_clk;
 input rst_core_n;
 input rst_link_n;
 input rst_ring_n;
 input in_valid;
 input [511:0] in_data;
 input out_ready;
 input nak_valid;
 input [127:0] nak_data;
 input evt_valid;
 input [47:0] evt_prefix;
 input [3:0] evt_len;
 input ring_in_valid;
 input [39:0] ring_in_data;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output in_ready;
 output out_valid;
 output [511:0] out_data;
 output nak_ready;
 output evt_ready;
 output ring_out_valid;
 output [39:0] ring_out_data;
 output [7:0] scan_out;
 wire shift_clk;
 wire shift_en;
 wire tie_low;
 wire scan_in_buffer_0_Y;
 wire chain0_q0;
 wire chain0_q1;
 wire scan_lockup_0_Q;
 wire chain0_q2;
 wire scan_in_buffer_1_Y;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire scan_in_buffer_2_Y;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire scan_in_buffer_3_Y;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire scan_in_buffer_4_Y;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire scan_in_buffer_5_Y;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_hold_0;
 wire chain5_hold_1;
 wire chain5_q2;
 wire scan_in_buffer_6_Y;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire scan_in_buffer_7_Y;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;

 BUFx2_ASAP7_75t_L u_shift_clock_buffer (.A(scan_clk),
    .Y(shift_clk));
 BUFx2_ASAP7_75t_L u_shift_enable_buffer (.A(scan_en),
    .Y(shift_en));
 TIELOx1_ASAP7_75t_L u_tie_low (.L(tie_low));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffer_0_Y));
 SDFHx1_ASAP7_75t_L \u_chain0.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain0_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_0_Y));
 SDFHx1_ASAP7_75t_L \u_chain0.data_q[1]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain0_q1),
    .SE(shift_en),
    .SI(chain0_q0));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(shift_clk),
    .D(chain0_q1),
    .Q(scan_lockup_0_Q));
 SDFHx1_ASAP7_75t_L \u_chain0.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain0_q2),
    .SE(shift_en),
    .SI(scan_lockup_0_Q));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_q2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffer_1_Y));
 SDFHx1_ASAP7_75t_L \u_chain1.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain1_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_1_Y));
 SDFHx1_ASAP7_75t_L \u_chain1.data_q[1]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain1_q1),
    .SE(shift_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_L \u_chain1.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain1_q2),
    .SE(shift_en),
    .SI(chain1_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1_q2),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]),
    .Y(scan_in_buffer_2_Y));
 SDFHx1_ASAP7_75t_L \u_chain2.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain2_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_2_Y));
 SDFHx1_ASAP7_75t_L \u_chain2.data_q[1]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain2_q1),
    .SE(shift_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_L \u_chain2.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain2_q2),
    .SE(shift_en),
    .SI(chain2_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2_q2),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L scan_in_buffer_3 (.A(scan_in[3]),
    .Y(scan_in_buffer_3_Y));
 SDFHx1_ASAP7_75t_L \u_chain3.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain3_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_3_Y));
 SDFHx1_ASAP7_75t_L \u_chain3.data_q[1]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain3_q1),
    .SE(shift_en),
    .SI(chain3_q0));
 SDFHx1_ASAP7_75t_L \u_chain3.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain3_q2),
    .SE(shift_en),
    .SI(chain3_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3_q2),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_L scan_in_buffer_4 (.A(scan_in[4]),
    .Y(scan_in_buffer_4_Y));
 SDFHx1_ASAP7_75t_L \u_chain4.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain4_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_4_Y));
 SDFHx1_ASAP7_75t_L \u_chain4.data_q[1]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain4_q1),
    .SE(shift_en),
    .SI(chain4_q0));
 SDFHx1_ASAP7_75t_L \u_chain4.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain4_q2),
    .SE(shift_en),
    .SI(chain4_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(chain4_q2),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_L scan_in_buffer_5 (.A(scan_in[5]),
    .Y(scan_in_buffer_5_Y));
 SDFHx1_ASAP7_75t_L \u_chain5.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain5_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_5_Y));
 SDFHx1_ASAP7_75t_L \u_chain5.data_q[1]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain5_q1),
    .SE(shift_en),
    .SI(chain5_q0));
 INVx1_ASAP7_75t_L u_chain5_hold_0 (.A(chain5_q1),
    .Y(chain5_hold_0));
 INVx1_ASAP7_75t_L u_chain5_hold_1 (.A(chain5_hold_0),
    .Y(chain5_hold_1));
 SDFHx1_ASAP7_75t_L \u_chain5.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain5_q2),
    .SE(shift_en),
    .SI(chain5_hold_1));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(chain5_q2),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_L scan_in_buffer_6 (.A(scan_in[6]),
    .Y(scan_in_buffer_6_Y));
 SDFHx1_ASAP7_75t_L \u_chain6.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain6_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_6_Y));
 SDFHx1_ASAP7_75t_L \u_chain6.data_q[1]$_DFF_P_  (.CLK(clk_ring),
    .D(tie_low),
    .QN(chain6_q1),
    .SE(shift_en),
    .SI(chain6_q0));
 SDFHx1_ASAP7_75t_L \u_chain6.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain6_q2),
    .SE(shift_en),
    .SI(chain6_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(chain6_q2),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_L scan_in_buffer_7 (.A(scan_in[7]),
    .Y(scan_in_buffer_7_Y));
 SDFHx1_ASAP7_75t_L \u_chain7.data_q[0]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain7_q0),
    .SE(shift_en),
    .SI(scan_in_buffer_7_Y));
 SDFHx1_ASAP7_75t_L \u_chain7.data_q[1]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain7_q1),
    .SE(shift_en),
    .SI(chain7_q0));
 SDFHx1_ASAP7_75t_L \u_chain7.data_q[2]$_DFF_P_  (.CLK(shift_clk),
    .D(tie_low),
    .QN(chain7_q2),
    .SE(shift_en),
    .SI(chain7_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(chain7_q2),
    .Y(scan_out[7]));
endmodule
