set mode shift
set clk_period 40.0
set reg_clk_period 40.0
set test_mode_value 1
set scan_en_value 1
set shift_budget 16.0
source [file join [file dirname [info script]] common.sdc]
