s/^      state_next = (state == ACK) ? STOP_ACK : STOP;$/      state_next = STOP;/
