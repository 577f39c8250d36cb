set mode func
set clk_period 6.51
set reg_clk_period 25.0
set test_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] common.sdc]

# MACRO PORTS
# The BIST engine is idle, so every wrapper's registered BIST enable and BIST
# memory enables stay low. The macros' Liberty conditions the checks of their
# BIST pins on BIST_MEN, so only the functional ports are timed in this mode.
set_case_analysis 0 [get_pins {u_*.u_sram.port_bist_en*/Q u_*.u_sram.bist_en_q*/Q}] ;# BIST_EN low
set_case_analysis 0 [get_pins {u_*.u_sram.port_bist_men*/Q u_*.u_sram.?_bist_men_q*/Q}] ;# BIST_MEN low
