# scan_out[0] is high while the drain is busy instead of being tied low
s/assign scan_out = 8'd0;/assign scan_out = {7'd0, drain_busy};/
