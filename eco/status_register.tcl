# Metal-only ECO: STATUS[1], STATUS[2] and ID[1:0] from spare gates
#
# The new read data goes into the D inputs of held_rdata[2:0], which load in
# the core cycle that serves a register read. Every flop of the design has
# only an inverted output, so the plan works from the QN nets. A read of word
# 0 (ID) or word 2 (STATUS) that starts this cycle is
#   word_read = req_synced & ~ack & ~tbl_req & ~held_write
#               & held_addr[9:2] == 0 & ~held_addr[0]
# and held_addr[1] tells the two words apart. Then
#   ID[0]     d0 & ~(word_read & ~held_addr[1])
#   STATUS[1] d1 | word_read & (~held_addr[1] | m_tok_valid)   (ID[1] is 1)
#   STATUS[2] d2 | word_read & held_addr[1] & s_axis_tready
# since no other register drives bits 0 to 2 for those two words.

# Base signals
for {set bit 0} {$bit < 10} {incr bit} {
  signal addr_n$bit "u_apb_regs.held_addr\[$bit\]\$_DFFE_PP_" QN
}
signal write_n {u_apb_regs.held_write$_DFFE_PP_} QN
signal ack_n {u_apb_bridge.ack$_SDFFE_PP1P_} QN
signal table_n {u_apb_bridge.tbl_req$_SDFFE_PP0P_} QN
signal request_n {u_apb_bridge.u_req_sync.stage2$_SDFF_PP1_} QN
signal valid_n {u_trace.m_tok_valid$_SDFFE_PP0P_} QN
signal ready_n {u_page_in.ready_q$_SDFF_PP0_} QN
for {set bit 0} {$bit < 3} {incr bit} {
  signal data$bit "u_apb_bridge.held_rdata\[$bit\]\$_DFFE_PP_" D
}

# Port signals across the die
# m_tok_valid comes from the east edge and s_axis_tready from the page
# input's register beside the walker channel, 73 um and 170 um from the
# bridge. Each gets a spare cell beside its register, so the register sees
# one more input pin only, and spare buffers at most one hop apart on the way.
chain valid valid_n {u_apb_bridge.held_rdata[1]$_DFFE_PP_} -invert
chain ready_far_n ready_n {u_apb_bridge.held_rdata[2]$_DFFE_PP_}

# Word 0 or 2 read
gate nand2 high_a {A addr_n9 B addr_n8}
gate nand2 high_b {A addr_n7 B addr_n6}
gate nand2 high_c {A addr_n5 B addr_n4}
gate nand2 high_d {A addr_n3 B addr_n2}
gate nor2 high_ab_zero {A high_a B high_b}
gate nor2 high_cd_zero {A high_c B high_d}
gate nand2 high_set {A high_ab_zero B high_cd_zero}
gate or2 not_requested {A high_set B request_n}
gate nand2 busy_a {A addr_n0 B ack_n}
gate nand2 busy_b {A table_n B write_n}
gate or2 not_free {A busy_a B busy_b}
gate nor2 word_read {A not_requested B not_free}

# New read data
gate nand2 id_read_n {A word_read B addr_n1}
gate and2 data0_new {A data0 B id_read_n}
gate oa21 bit1_set {A1 addr_n1 A2 valid B word_read}
gate or2 data1_new {A data1 B bit1_set}
gate nor2 open_status {A addr_n1 B ready_far_n}
gate ao21 data2_new {A1 word_read A2 open_status B data2}

drive {u_apb_bridge.held_rdata[0]$_DFFE_PP_} D data0_new
drive {u_apb_bridge.held_rdata[1]$_DFFE_PP_} D data1_new
drive {u_apb_bridge.held_rdata[2]$_DFFE_PP_} D data2_new
