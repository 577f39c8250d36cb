set mode func
set clk_period 6.51
set reg_clk_period 25.0
set test_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] common.sdc]
