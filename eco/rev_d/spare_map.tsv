# ==============================================================================
# spare_map.tsv - revision D connections on revision C's spares
# ==============================================================================
# One row for each pin that the ECO reads or connects. role is one of:
#   driver  the pin drives the net in revision C (checked, not changed)
#   spare   a spare cell's pin, taken off its tie net or open output
#   load    a functional cell's input, moved from the net after the colon
# rev_select_n is low when a read frame's data byte addresses 0x07. The mux
# then passes its A0 input, which stays on the spare's tie-low net, into the
# NAND whose output is bit 2 of the next ring byte, so that bit reads 1.

# net                         cell                                      pin   master              role

# Inputs of the decode in revision C
_1095_                        u_ring_node.reg_addr[0]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
_1096_                        u_ring_node.reg_addr[1]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
_1097_                        u_ring_node.reg_addr[2]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
_1098_                        u_ring_node.reg_addr[3]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
_1099_                        u_ring_node.reg_addr[4]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
_1100_                        u_ring_node.reg_addr[5]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
_1101_                        u_ring_node.reg_addr[6]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
_1102_                        u_ring_node.reg_addr[7]$_DFFE_PP0P_       Q     sg13g2_sdfrbpq_1    driver
u_ring_node.stage_replace_q   u_ring_node.stage_replace_q$_DFF_PP0_     Q     sg13g2_sdfrbpq_1    driver
u_ring_node._024_             u_ring_node._102_                         Y     sg13g2_a221oi_1     driver
u_ring_node._029_             u_ring_node._107_                         Y     sg13g2_nand2_1      driver

# Address bits 7 to 4 clear
_1102_                        spare_27_nor2_4                           A     sg13g2_nor2_1       spare
_1101_                        spare_27_nor2_4                           B     sg13g2_nor2_1       spare
rev_addr_7_6_clear            spare_27_nor2_4                           Y     sg13g2_nor2_1       spare
_1100_                        spare_28_nor2_4                           A     sg13g2_nor2_1       spare
_1099_                        spare_28_nor2_4                           B     sg13g2_nor2_1       spare
rev_addr_5_4_clear            spare_28_nor2_4                           Y     sg13g2_nor2_1       spare
rev_addr_7_6_clear            spare_26_nand2_3                          A     sg13g2_nand2_1      spare
rev_addr_5_4_clear            spare_26_nand2_3                          B     sg13g2_nand2_1      spare
rev_addr_7_4_any              spare_26_nand2_3                          Y     sg13g2_nand2_1      spare

# Address bit 3 clear as well
rev_addr_7_4_any              spare_26_nor2_4                           A     sg13g2_nor2_1       spare
_1098_                        spare_26_nor2_4                           B     sg13g2_nor2_1       spare
rev_addr_7_3_clear            spare_26_nor2_4                           Y     sg13g2_nor2_1       spare

# Address bits 2 to 0 set in a read frame's data byte
_1097_                        spare_27_nand2_3                          A     sg13g2_nand2_1      spare
_1096_                        spare_27_nand2_3                          B     sg13g2_nand2_1      spare
rev_addr_2_1_set_n            spare_27_nand2_3                          Y     sg13g2_nand2_1      spare
_1095_                        spare_28_nand2_3                          A     sg13g2_nand2_1      spare
u_ring_node.stage_replace_q   spare_28_nand2_3                          B     sg13g2_nand2_1      spare
rev_addr_0_read_n             spare_28_nand2_3                          Y     sg13g2_nand2_1      spare
rev_addr_2_1_set_n            spare_29_nor2_4                           A     sg13g2_nor2_1       spare
rev_addr_0_read_n             spare_29_nor2_4                           B     sg13g2_nor2_1       spare
rev_addr_2_0_read             spare_29_nor2_4                           Y     sg13g2_nor2_1       spare

# Select
rev_addr_2_0_read             spare_29_nand2_3                          A     sg13g2_nand2_1      spare
rev_addr_7_3_clear            spare_29_nand2_3                          B     sg13g2_nand2_1      spare
rev_select_n                  spare_29_nand2_3                          Y     sg13g2_nand2_1      spare

# Bit 2 of the read data
u_ring_node._024_             spare_28_mux2_7                           A1    sg13g2_mux2_1       spare
rev_select_n                  spare_28_mux2_7                           S     sg13g2_mux2_1       spare
rev_rdata_2                   spare_28_mux2_7                           X     sg13g2_mux2_1       spare
rev_rdata_2                   u_ring_node._107_                         A     sg13g2_nand2_1      load:u_ring_node._024_
