s/^  assign skip_idle = skip_ready && !out_valid;$/  assign skip_idle = skip_ready;/
s/^  assign skip = skip_ready && take;$/  assign skip = skip_ready;/
