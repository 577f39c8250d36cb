set mode bist
set clk_period 6.51
set reg_clk_period 25.0
set test_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] common.sdc]

# MACRO PORTS
# The BIST engine owns the macros, so every wrapper's registered BIST enable
# is high and the functional memory enables are held low by the BIST block.
# The macros' Liberty conditions the checks of their functional pins on MEN,
# so only the BIST ports are timed into the macros in this mode.
set_case_analysis 1 [get_pins {u_*.u_sram.port_bist_en*/Q u_*.u_sram.bist_en_q*/Q}] ;# BIST_EN high
set_case_analysis 0 [get_pins {u_*.u_sram.port_men*/Q u_*.u_sram.?_men_q*/Q}] ;# functional MEN low
