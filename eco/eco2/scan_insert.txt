# The STROBE register shifts in after the first and before the second.
spare_017_flop_3 u_code_bank.window[1][4][0]$_DFFE_PP0P_ u_code_bank.window[0][4][2]$_DFFE_PP0P_
