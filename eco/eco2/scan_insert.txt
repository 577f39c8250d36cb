# The STROBE register shifts in after the first and before the second.
spare_015_flop_1 u_seq.fe_est_half$_DFFE_PP1P_ u_seq.load_est_half$_DFFE_PP0P_
