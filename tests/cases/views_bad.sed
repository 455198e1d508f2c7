# Liberty model with a planted fault: the hold arc of hit_data[0] drops to zero
/pin("hit_data\[0\]")/,/timing_type : setup_rising/ s/values("[^"]*")/values("0.00000")/
