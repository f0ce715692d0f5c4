s/write_settle <= 3'(WRITE_SETTLE);/write_settle <= 3'(WRITE_SETTLE - 2);/
