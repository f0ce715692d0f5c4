module buteo_rte (clk_core,
    clk_link,
    scan_clk,
    test_mode,
    scan_en);
 input clk_core;
 input clk_link;
 input scan_clk;
 input test_mode;
 input scan_en;
 wire core_open;
 wire core_test_low;
 wire core_scan_enable;
 wire core_fast;
 wire core_scan;
 wire core_clk;
 wire link_open;
 wire link_test_low;
 wire link_scan_enable;
 wire link_fast;
 wire link_scan;
 wire link_clk;
 wire core_leaf;
 wire link_leaf;

 TIEHIx1_ASAP7_75t_L \u_clock_ctrl_core.u_tie_open  (.H(core_open));
 TIELOx1_ASAP7_75t_L \u_clock_ctrl_core.u_tie_test  (.L(core_test_low));
 AND2x2_ASAP7_75t_L \u_clock_ctrl_core.u_scan_and  (.A(test_mode),
    .B(scan_en),
    .Y(core_scan_enable));
 ICGx1_ASAP7_75t_L \u_clock_ctrl_core.u_gate_fast.u_icg  (.ENA(core_open),
    .GCLK(core_fast),
    .SE(core_test_low),
    .CLK(clk_core));
 ICGx1_ASAP7_75t_L \u_clock_ctrl_core.u_gate_scan.u_icg  (.ENA(core_scan_enable),
    .GCLK(core_scan),
    .SE(core_test_low),
    .CLK(scan_clk));
 OR2x2_ASAP7_75t_L \u_clock_ctrl_core.u_or.u_or  (.A(core_fast),
    .B(core_scan),
    .Y(core_clk));
 BUFx4_ASAP7_75t_L \clkbuf_leaf_core  (.A(core_clk),
    .Y(core_leaf));
 SDFHx1_ASAP7_75t_L \u_core_sink  (.CLK(core_leaf),
    .D(core_test_low),
    .SE(core_test_low),
    .SI(core_test_low));
 TIEHIx1_ASAP7_75t_L \u_clock_ctrl_link.u_tie_open  (.H(link_open));
 TIELOx1_ASAP7_75t_L \u_clock_ctrl_link.u_tie_test  (.L(link_test_low));
 AND2x2_ASAP7_75t_L \u_clock_ctrl_link.u_scan_and  (.A(test_mode),
    .B(scan_en),
    .Y(link_scan_enable));
 ICGx1_ASAP7_75t_L \u_clock_ctrl_link.u_gate_fast.u_icg  (.ENA(link_open),
    .GCLK(link_fast),
    .SE(link_test_low),
    .CLK(clk_link));
 ICGx1_ASAP7_75t_L \u_clock_ctrl_link.u_gate_scan.u_icg  (.ENA(link_scan_enable),
    .GCLK(link_scan),
    .SE(link_test_low),
    .CLK(scan_clk));
 OR2x2_ASAP7_75t_L \u_clock_ctrl_link.u_or.u_or  (.A(link_fast),
    .B(link_scan),
    .Y(link_clk));
 BUFx4_ASAP7_75t_L \clkbuf_leaf_link  (.A(link_clk),
    .Y(link_leaf));
 SDFHx1_ASAP7_75t_L \u_link_sink  (.CLK(link_leaf),
    .D(core_test_low),
    .SE(core_test_low),
    .SI(core_test_low));
endmodule
