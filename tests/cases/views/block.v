module block (clk_core,
    in_valid,
    out_valid,
    in_data);
 input clk_core;
 input in_valid;
 output out_valid;
 input [1:0] in_data;

 wire _000001_;
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk_core));
endmodule
