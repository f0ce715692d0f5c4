s/data_q <= out_ready ? head_data\[GATE_W \* g +: GATE_W\] : out_valid ? data_q : head_data\[GATE_W \* g +: GATE_W\];/data_q <= head_data[GATE_W * g +: GATE_W];/
