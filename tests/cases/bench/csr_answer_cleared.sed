s/^    \.enable   (ack_toggle_next != ack_toggle),$/    .enable   (ack_toggle_next != ack_toggle || rst),/
