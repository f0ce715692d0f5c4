s/data_q <= take ? head_data\[GATE_W \* g +: GATE_W\] : data_q;/data_q <= head_data[GATE_W * g +: GATE_W];/
