# Spare-cell logic of the CONTROL register and the ID change, laid onto the
# routed top of the variable-length engine.
#
# A cell line is: NAME KIND PIN=SOURCE ...; its output net is metal_NAME.
# SOURCE is @INSTANCE/PIN, the net on that pin in the routed top, or the NAME
# of another new cell. A rewire line moves a pin of the routed top onto a new
# cell's output. Kinds: AND2 NAND2 NOR2 OR INV BUF AO21 AO22 FLOP (A and B of
# OR, A1 A2 B of AO21, D of FLOP; the flop's output is QN, the complement of
# what it stored, and register= names the RTL register that a flop holds).
#
# Every net of the routed top that the change joins or cuts is routed again,
# so the taps below are nets that lie on M1 to M4 alone. M5 and above then
# keep every wire.

# ADDRESS 0x07
# u_regs._1097_ is addr[7:4] == 0, u_regs._1099_ is addr[2] & !addr[3], and
# u_regs._1100_ and u_regs._1105_ are addr[1] and addr[0].
addr_low    AND2   A=@u_regs._1099_/Y B=@u_regs._1100_/Y
addr_high   AND2   A=@u_regs._1097_/Y B=@u_regs._1105_/Y
addr7       AND2   A=addr_low B=addr_high

# ADDRESS 0x00
# The address flops' QN give !addr[0], !addr[2] and !addr[3], and
# rebuffer16306 gives !addr[1]. The decode of the routed top (u_regs._1115_)
# runs on M5, so the change makes its own.
addr_10_n   NAND2  A=@u_regs.addr_port[0]$_DFFE_PP_/QN B=@rebuffer16306/Y
addr_32_n   NAND2  A=@u_regs.addr_port[2]$_DFFE_PP_/QN B=@u_regs.addr_port[3]$_DFFE_PP_/QN
addr_30     NOR2   A=addr_10_n B=addr_32_n
addr0       AND2   A=addr_30 B=@u_regs._1097_/Y
addr0_n     INV    A=addr0

# WRITE OF CONTROL
# u_regs._1309_ is the write strobe (serve & write_port), which is low in
# reset, u_regs._1311_ the held write data bit 0, and rebuffer18313 a branch
# of the synchronized core reset, high while the core is in reset. Outside a
# write, keep holds the bit and clears it in reset. The flop keeps the bit
# itself, so that it matches the RTL's register, and an inverter gives it
# back from QN.
write7      AND2   A=addr7 B=@u_regs._1309_/Y
keep        NOR2   A=write7 B=@rebuffer18313/Y
next        AO22   A1=write7 A2=@u_regs._1311_/Y B1=keep B2=ignore
ignore_n    FLOP   D=next register=u_regs.ignore_length
ignore      INV    A=ignore_n

# READ DATA
# Bit 0 held the ID's release bit at address 0 (u_regs._1115_ into the OR
# u_regs._1116_) and now holds CONTROL at address 0x07 instead. Bit 1 gains
# the ID bit on reads alone, since the NAND u_regs._1135_ in front of its
# read data register already holds the write term.
read0       AO22   A1=@u_regs._1116_/Y A2=addr0_n B1=addr7 B2=ignore
rewire      u_regs._1120_/A1 read0
read1       AO21   A1=addr0 A2=@u_regs.write_port$_DFFE_PP_/QN B=@u_regs._1135_/Y
rewire      u_regs._1136_/A1 read1

# IGNORE LENGTH TO THE COMMAND REGISTER
# The complement runs from the register block to the west end of the spine
# through a chain of buffers.
ignore_n_1  BUF    A=ignore_n
ignore_n_2  BUF    A=ignore_n_1
ignore_n_3  BUF    A=ignore_n_2
ignore_n_4  BUF    A=ignore_n_3

# LENGTH FIELD OF THE HEADER COMMAND
# The length field is bits 15:0 of the word, which cmd_data_arb_n stores
# inverted. Without a drain the query path's word is zero there for every
# r_op but a row (0) and a header (1), so the bits may be forced to 1, that
# is the length to zero, whenever r_op is not 0. rebuffer8058 is
# drain_request | r_op != 0 and rebuffer16516 a branch of drain_request.
# Every net that carries r_op[0] alone, and the net on B3 of each length
# gate (_2289_ to _2304_), has wires on M5, so each OR goes in front of its
# register's D pin. The bit meets the decode in the last gate before the
# buffers, since the path from the register block has the least time to
# spare. Two buffers share the ORs, because with one the path from the flop
# missed setup by 63.5 ps.
drain_n     INV    A=@rebuffer16516/Y
not_query   NAND2  A=@rebuffer8058/Y B=drain_n
length_zero NOR2   A=not_query B=ignore_n_4
length_zero_1 BUF  A=length_zero
length_zero_2 BUF  A=length_zero
length_0    OR     A=@cmd_data_arb_n[0]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[0]$_DFF_P_/D length_0
length_1    OR     A=@cmd_data_arb_n[1]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[1]$_DFF_P_/D length_1
length_2    OR     A=@cmd_data_arb_n[2]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[2]$_DFF_P_/D length_2
length_3    OR     A=@cmd_data_arb_n[3]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[3]$_DFF_P_/D length_3
length_4    OR     A=@cmd_data_arb_n[4]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[4]$_DFF_P_/D length_4
length_5    OR     A=@cmd_data_arb_n[5]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[5]$_DFF_P_/D length_5
length_6    OR     A=@cmd_data_arb_n[6]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[6]$_DFF_P_/D length_6
length_7    OR     A=@cmd_data_arb_n[7]$_DFF_P_/D B=length_zero_1
rewire      cmd_data_arb_n[7]$_DFF_P_/D length_7
length_8    OR     A=@cmd_data_arb_n[8]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[8]$_DFF_P_/D length_8
length_9    OR     A=@cmd_data_arb_n[9]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[9]$_DFF_P_/D length_9
length_10   OR     A=@cmd_data_arb_n[10]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[10]$_DFF_P_/D length_10
length_11   OR     A=@cmd_data_arb_n[11]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[11]$_DFF_P_/D length_11
length_12   OR     A=@cmd_data_arb_n[12]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[12]$_DFF_P_/D length_12
length_13   OR     A=@cmd_data_arb_n[13]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[13]$_DFF_P_/D length_13
length_14   OR     A=@cmd_data_arb_n[14]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[14]$_DFF_P_/D length_14
length_15   OR     A=@cmd_data_arb_n[15]$_DFF_P_/D B=length_zero_2
rewire      cmd_data_arb_n[15]$_DFF_P_/D length_15
