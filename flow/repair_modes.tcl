# Repairs serve the func and bist modes at once. The case analysis that
# splits the macro ports between the two modes is lifted, so that both the
# functional and the BIST ports of every macro are timed here.
unset_case_analysis [get_pins {u_*.u_sram.port_bist_en*/Q u_*.u_sram.bist_en_q*/Q}]
unset_case_analysis [get_pins {u_*.u_sram.port_bist_men*/Q u_*.u_sram.?_bist_men_q*/Q}]
