s/^\( *\)out_valid <= 1'b0;/\1out_valid <= out_valid;/
