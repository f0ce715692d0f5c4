s/\.enable   (read_enable),/.enable   (1'b1),/
