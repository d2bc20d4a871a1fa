set rsv_period_clk 690        ;# 1.45 GHz, the locked period of clk
set rsv_period_clk_reg 5000   ;# 200 MHz register port
set rsv_test 0                ;# value of scan_en and test_mode in this mode
set rsv_scan_budget 100       ;# a nominal budget, for the hold check and the scan inputs
source [file join [file dirname [file normalize [info script]]] rsv_engine.shared.sdc]

# SCAN PORTS
# The tester drives and samples the scan ports only in shift mode. In func, scan_out shows the last flop
# of its chain and nothing outside the engine samples it, so its setup check goes; its hold check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]
