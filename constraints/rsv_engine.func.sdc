set rsv_period_clk 690        ;# 1.45 GHz, the locked period of clk
set rsv_period_clk_reg 5000   ;# 200 MHz register port
set rsv_test 0                ;# value of scan_en and test_mode in this mode
set rsv_scan_budget 100       ;# scan ports carry no data with scan_en at 0: a nominal budget, so that they are timed
source [file join [file dirname [file normalize [info script]]] rsv_engine.shared.sdc]
