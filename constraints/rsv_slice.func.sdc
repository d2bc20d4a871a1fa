set rsv_period_clk 690  ;# 1.45 GHz, the locked period of clk
set rsv_test 0          ;# value of scan_en and test_mode in this mode
source [file join [file dirname [file normalize [info script]]] rsv_slice.shared.sdc]
