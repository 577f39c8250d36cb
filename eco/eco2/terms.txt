# Decode terms of FLAGS.STROBE, over register outputs of release 1.2
strobe = R("strobe_pin$_DFF_PP0_")
bist_running = R("u_bist.state[0]$_DFFE_PP0P_") | R("u_bist.state[1]$_DFFE_PP0P_") | R("u_bist.state[2]$_DFFE_PP0P_") | R("u_bist.state[3]$_DFFE_PP0P_")
address_flags = ~R("u_reg_file.taken_addr[7]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[6]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[5]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[4]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[3]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[2]$_DFFE_PP_") & R("u_reg_file.taken_addr[1]$_DFFE_PP_") & R("u_reg_file.taken_addr[0]$_DFFE_PP_")
address_low_flags = ~R("u_reg_file.taken_addr[2]$_DFFE_PP_") & R("u_reg_file.taken_addr[1]$_DFFE_PP_") & R("u_reg_file.taken_addr[0]$_DFFE_PP_")
address_high_zero = ~R("u_reg_file.taken_addr[7]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[6]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[5]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[4]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[3]$_DFFE_PP_")
address_top_zero = ~R("u_reg_file.taken_addr[7]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[6]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[5]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[4]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[3]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[2]$_DFFE_PP_")
flags_write = R("u_reg_file.acting$_DFF_PP0_") & R("u_reg_file.taken_write$_DFFE_PP_") & ~R("u_reg_file.taken_addr[7]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[6]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[5]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[4]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[3]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[2]$_DFFE_PP_") & R("u_reg_file.taken_addr[1]$_DFFE_PP_") & R("u_reg_file.taken_addr[0]$_DFFE_PP_")
write_now = R("u_reg_file.acting$_DFF_PP0_") & R("u_reg_file.taken_write$_DFFE_PP_")
flags_read_act = R("u_reg_file.acting$_DFF_PP0_") & ~R("u_reg_file.taken_addr[7]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[6]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[5]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[4]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[3]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[2]$_DFFE_PP_") & R("u_reg_file.taken_addr[1]$_DFFE_PP_") & R("u_reg_file.taken_addr[0]$_DFFE_PP_")
acting = R("u_reg_file.acting$_DFF_PP0_")
wdata_6 = R("u_reg_file.taken_wdata[6]$_DFFE_PP_")
flags_5 = R("u_reg_file.flags[5]$_DFF_PP0_")
