# FLAGS.STROBE by metal alone on release 1.2
# Each line moves one pin onto a net: instance, pin, net. A net that release
# 1.2 does not have is new and is named eco2_*. Every pin of a spare cell that
# is used is listed, so none stays on its tie net.

# STROBE REGISTER
# spare_015_flop_1 (sdfrbpq_1) holds FLAGS bit 6. Its clock is the nearest
# leaf of the clk tree with room under the fanout limit of 8, 29 um away, and
# its reset is the net of u_reg_file.flags[4], which has room too. Its scan
# enable is the nearest copy with room, that of u_bist.address[1]. It shifts
# in between u_seq.fe_est_half and u_seq.load_est_half, 10 um away, on a
# chain of 1,254 flops, so the clk chains stay within one flop of each other.
spare_015_flop_1                          D        eco2_strobe_next
spare_015_flop_1                          CLK      clknet_leaf_218_clk
spare_015_flop_1                          RESET_B  net40714
spare_015_flop_1                          SCE      net55582
spare_015_flop_1                          SCD      _000014_
spare_015_flop_1                          Q        eco2_strobe_flag
u_seq.load_est_half$_DFFE_PP0P_           SCD      eco2_strobe_flag

# NEXT STATE
# next = (flag & ~(flags_write & wdata[6])) | (strobe_pin & bist_running)
# spare_015_inv_1: flags_write from its complement _029649_
spare_015_inv_1                           A        _029649_
spare_015_inv_1                           Y        eco2_flags_write
# spare_015_nand2_3: keep = ~(flags_write & wdata[6]), wdata[6] from its copy net23588
spare_015_nand2_3                         A        eco2_flags_write
spare_015_nand2_3                         B        net23588
spare_015_nand2_3                         Y        eco2_strobe_keep
# spare_015_nand2_2: bist_running = ~(_003490_ & _003541_), as _096159_ makes it
spare_015_nand2_2                         A        _003490_
spare_015_nand2_2                         B        _003541_
spare_015_nand2_2                         Y        eco2_bist_running
# spare_015_aoi22_1: ~next
spare_015_aoi22_1                         A1       eco2_strobe_flag
spare_015_aoi22_1                         A2       eco2_strobe_keep
spare_015_aoi22_1                         B1       strobe_pin
spare_015_aoi22_1                         B2       eco2_bist_running
spare_015_aoi22_1                         Y        eco2_strobe_next_n
# spare_015_inv_2: next
spare_015_inv_2                           A        eco2_strobe_next_n
spare_015_inv_2                           Y        eco2_strobe_next

# READ PATH
# core_rdata[6] loads (acting & read_value[6]) | (~acting & core_rdata[6])
# through eco1_171309_ (a22oi_1, pair B on the critical read path). Its pair
# A, which held (~acting & core_rdata[6]), takes one net on both pins:
# acting ? (address_flags & flag) : core_rdata[6]. read_value[6] is 0 at the
# FLAGS address in release 1.2, so the OR needs no other change.
# spare_015_inv_3 and spare_015_nor2_1: address_flags & flag, with the
# complement of address_flags from _029596_
spare_015_inv_3                           A        eco2_strobe_flag
spare_015_inv_3                           Y        eco2_strobe_flag_n
spare_015_nor2_1                          A        _029596_
spare_015_nor2_1                          B        eco2_strobe_flag_n
spare_015_nor2_1                          Y        eco2_flags_read
# spare_015_buf_1: a driver for the 265 um to spare_005
spare_015_buf_1                           A        eco2_flags_read
spare_015_buf_1                           X        eco2_flags_read_west
# spare_005_buf_2: the 125 um on to spare_004
spare_005_buf_2                           A        eco2_flags_read_west
spare_005_buf_2                           X        eco2_flags_read_far
# spare_004_mux2_1: the hold term, acting from net84553
spare_004_mux2_1                          A0       u_reg_file.core_rdata[6]
spare_004_mux2_1                          A1       eco2_flags_read_far
spare_004_mux2_1                          S        net84553
spare_004_mux2_1                          X        eco2_rdata_6_hold
eco1_171309_                              A1       eco2_rdata_6_hold
eco1_171309_                              A2       eco2_rdata_6_hold
