set rsv_period_clk 10000      ;# 10 ns shift clock
set rsv_period_clk_reg 10000  ;# 10 ns shift clock
set rsv_test 1                ;# value of scan_en and test_mode in this mode
set rsv_scan_budget 2500      ;# the tester's scan pins: a quarter of the shift cycle each way
source [file join [file dirname [file normalize [info script]]] rsv_engine.shared.sdc]
