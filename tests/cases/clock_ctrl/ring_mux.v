module buteo_rte (clk_ring,
    scan_clk,
    test_mode,
    scan_en);
 input clk_ring;
 input scan_clk;
 input test_mode;
 input scan_en;
 wire ring_open;
 wire stage1_n;
 wire open_sync;
 wire open_sync_n;
 wire hold_n;
 wire ring_enable;
 wire scan_enable;
 wire tie_low;
 wire ring_gated;
 wire scan_gated;
 wire ring_clk;
 wire ring_leaf;

 INVx1_ASAP7_75t_L \u_clock_mux_ring.u_open  (.A(scan_en),
    .Y(ring_open));
 DFFHQNx1_ASAP7_75t_L \u_clock_mux_ring.u_sync_ring_open.stage1  (.CLK(clk_ring),
    .D(ring_open),
    .QN(stage1_n));
 DFFHQNx1_ASAP7_75t_L \u_clock_mux_ring.u_sync_ring_open.stage2  (.CLK(clk_ring),
    .D(stage1_n),
    .QN(open_sync));
 INVx1_ASAP7_75t_L \u_clock_mux_ring.u_sync_invert  (.A(open_sync),
    .Y(open_sync_n));
 AND2x2_ASAP7_75t_L \u_clock_mux_ring.u_hold_and  (.A(test_mode),
    .B(open_sync_n),
    .Y(hold_n));
 DFFHQNx1_ASAP7_75t_L \u_clock_mux_ring.ring_open_hold  (.CLK(clk_ring),
    .D(hold_n),
    .QN(ring_enable));
 AND2x2_ASAP7_75t_L \u_clock_mux_ring.u_scan_and  (.A(test_mode),
    .B(scan_en),
    .Y(scan_enable));
 TIELOx1_ASAP7_75t_L \u_clock_mux_ring.u_tie  (.L(tie_low));
 ICGx1_ASAP7_75t_L \u_clock_mux_ring.u_gate_ring.u_icg  (.ENA(ring_enable),
    .GCLK(ring_gated),
    .SE(tie_low),
    .CLK(clk_ring));
 ICGx1_ASAP7_75t_L \u_clock_mux_ring.u_gate_scan.u_icg  (.ENA(scan_enable),
    .GCLK(scan_gated),
    .SE(tie_low),
    .CLK(scan_clk));
 OR2x2_ASAP7_75t_L \u_clock_mux_ring.u_or.u_or  (.A(ring_gated),
    .B(scan_gated),
    .Y(ring_clk));
 BUFx4_ASAP7_75t_L \clkbuf_leaf_ring  (.A(ring_clk),
    .Y(ring_leaf));
 SDFHx1_ASAP7_75t_L \u_ring_sink  (.CLK(ring_leaf),
    .D(tie_low),
    .SE(tie_low),
    .SI(tie_low));
endmodule
