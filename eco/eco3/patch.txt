# CONTROL.CLOSE by metal alone on release 1.3
# Each line moves one pin onto a net: instance, pin, net. A net that release
# 1.3 does not have is new and is named eco3_*. Every pin of a spare cell that
# is used is listed, so none stays on its tie net.

# CLOSE DECODE
# close = write_now & address_control & wdata[2], in spare_014, 50 to 75 um
# south-west of the code bank's current_started register. spare_016, north
# of it, cannot serve: its AOI21 sits on a tie net with Metal5 wire.
# spare_014_nand2_3: ~(address_control & wdata[2]), with address_control from
# _029593_ and wdata[2] from its copy net55846, driven 40 um east
spare_014_nand2_3                         A        _029593_
spare_014_nand2_3                         B        net55846
spare_014_nand2_3                         Y        eco3_close_address_n
# spare_014_nor2_2: close, with write_now from its complement _014198_
spare_014_nor2_2                          A        eco3_close_address_n
spare_014_nor2_2                          B        _014198_
spare_014_nor2_2                          Y        eco3_close

# NEXT STATE
# next = old_next | (close & ~strobe_pin). old_next is the net _030017_ that
# fed the register, and ~strobe_pin is _003401_.
spare_014_aoi21_1                         A1       eco3_close
spare_014_aoi21_1                         A2       _003401_
spare_014_aoi21_1                         B1       _030017_
spare_014_aoi21_1                         Y        eco3_started_next_n
spare_014_inv_3                           A        eco3_started_next_n
spare_014_inv_3                           Y        eco3_started_next
u_code_bank.current_started$_DFF_PP0_     D        eco3_started_next
