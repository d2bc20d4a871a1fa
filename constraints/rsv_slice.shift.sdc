set rsv_period_clk 10000  ;# 10 ns shift clock
set rsv_test 1            ;# value of scan_en and test_mode in this mode
source [file join [file dirname [file normalize [info script]]] rsv_slice.shared.sdc]
