# Decode terms of CONTROL.CLOSE, over register outputs of release 1.3
strobe = R("strobe_pin$_DFF_PP0_")
write_now = R("u_reg_file.acting$_DFF_PP0_") & R("u_reg_file.taken_write$_DFFE_PP_")
address_control = ~R("u_reg_file.taken_addr[7]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[6]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[5]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[4]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[3]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[2]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[1]$_DFFE_PP_") & R("u_reg_file.taken_addr[0]$_DFFE_PP_")
control_write = R("u_reg_file.acting$_DFF_PP0_") & R("u_reg_file.taken_write$_DFFE_PP_") & ~R("u_reg_file.taken_addr[7]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[6]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[5]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[4]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[3]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[2]$_DFFE_PP_") & ~R("u_reg_file.taken_addr[1]$_DFFE_PP_") & R("u_reg_file.taken_addr[0]$_DFFE_PP_")
wdata_2 = R("u_reg_file.taken_wdata[2]$_DFFE_PP_")
started = R("u_code_bank.current_started$_DFF_PP0_")
