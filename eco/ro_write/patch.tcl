# Netlist change of release 1.5 on release 1.4's routed top, in the names of
# release 1.4's final database. Every flop gives QN, the inverse of its value.
# eco_move INST PIN NET: the pin leaves its net for NET
# eco_tie INST PIN GROUP: the pin goes to the group's low tie
# eco_gate GROUP SPARE {PIN SOURCE ...} OUTPUT: a spare of the group, whose
#   inputs join the sources and whose output drives the OUTPUT net
# A source or output is {pin INST PIN} (the pin's net), {net NAME} or {new NAME}, a net
# that the change creates as eco_ro_write_NAME.

# ERRORS bit 9, set when a register write to 0x00, 0x05 or 0x07 acts and the
# core is out of reset. The address test is (a0 == a2) and (a0 or not a1).
set wr_valid {u_pkt_dec.reg_wr_valid$_SDFF_PP0_}
set wr_addr0 {u_pkt_dec.reg_wr_addr\[0\]$_DFF_P_}
set wr_addr1 {u_pkt_dec.reg_wr_addr\[1\]$_DFF_P_}
set wr_addr2 {u_pkt_dec.reg_wr_addr\[2\]$_DFF_P_}
set errors9 {u_regs.errors\[9\]$_SDFFE_PP0P_}

# _16846_ is the D input of ERRORS bit 9 (hold, write 1 to clear, reset),
# net3396 the core reset, high out of reset, at the same gate
eco_move $errors9 D errors9_next
eco_gate set inv0 [list A [list pin $wr_addr0 QN]] {new address0}
eco_gate set nor20 [list A [list pin $wr_addr1 QN] B {new address0}] {new address1_not0}
eco_gate set xor2 [list A [list pin $wr_addr0 QN] B [list pin $wr_addr2 QN]] {new address0_xor2}
eco_gate set nor21 {A {new address0_xor2} B {new address1_not0}} {new read_only_address}
eco_gate set nand20 {A {new read_only_address} B {net net3396}} {new read_only_reset_n}
eco_gate set inv1 {A {net _16846_}} {new errors9_kept_n}
eco_gate set oai21 [list A1 {new read_only_reset_n} A2 [list pin $wr_valid QN] B {new errors9_kept_n}] {new errors9_next}

# EPOCHS load: the AND3 that decodes a write to 0x07 for both counters reads
# address bits 0 and 1 through _12684_; a low input keeps the load off
eco_tie _42376_ A set

# ID bits 1:0 from 01 to 10. rebuffer4280 and rebuffer16586 drive the
# inverted read data bits 0 and 1 to the status queue's four entries.
set rd_addr0 {u_pkt_dec.reg_rd_addr\[0\]$_DFF_P_}
set rd_addr1 {u_pkt_dec.reg_rd_addr\[1\]$_DFF_P_}
set rd_addr2 {u_pkt_dec.reg_rd_addr\[2\]$_DFF_P_}
set rd_addr3 {u_pkt_dec.reg_rd_addr\[3\]$_DFF_P_}
eco_gate id_decode nand20 [list A [list pin $rd_addr0 QN] B [list pin $rd_addr1 QN]] {new read_address_01}
eco_gate id_decode nand21 [list A [list pin $rd_addr2 QN] B [list pin $rd_addr3 QN]] {new read_address_23}
eco_gate id_decode nor20 {A {new read_address_01} B {new read_address_23}} {new id_read}
eco_gate id_decode inv0 {A {new id_read}} {new id_read_n}

eco_move rebuffer4280 Y read_data0_n
eco_move rebuffer16586 Y read_data1_n
eco_gate id_merge or2 {A {new read_data0_n} B {new id_read}} {net net4280}
eco_gate id_merge and2 {A {new read_data1_n} B {new id_read_n}} {net net14699}
