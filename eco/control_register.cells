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
# u_regs._1084_ is addr[7:4] == 0, u_regs._1086_ is !addr[3] & addr[2], and
# u_regs._1087_ and u_regs._1092_ are addr[1] and addr[0].
addr_low    AND2   A=@u_regs._1086_/Y B=@u_regs._1087_/Y
addr_high   AND2   A=@u_regs._1084_/Y B=@u_regs._1092_/Y
addr7_n     NAND2  A=addr_low B=addr_high
addr7       INV    A=addr7_n

# ADDRESS 0x00
# The inputs of those inverters are the address flops' QN, !addr[1:0], and
# of u_regs._1085_ and u_regs._1086_ !addr[2] and !addr[3]. The decode of
# the routed top runs on M5, so the change makes its own.
addr_10_n   NAND2  A=@u_regs._1092_/A B=@u_regs._1087_/A
addr_32_n   NAND2  A=@u_regs._1085_/A B=@u_regs._1086_/A
addr_30     NOR2   A=addr_10_n B=addr_32_n
addr0       AND2   A=addr_30 B=@u_regs._1084_/Y
addr0_n     INV    A=addr0

# WRITE OF CONTROL
# u_regs._1271_ is the write strobe (serve & write_port), u_regs._1273_ the
# held write data bit 0 and rebuffer8554 a branch of the synchronized core
# reset. The flop keeps the bit itself, so that it matches the RTL's
# register, and an inverter gives it back from QN.
strobe_n    INV    A=@u_regs._1271_/Y
write7      NOR2   A=addr7_n B=strobe_n
write7_n    INV    A=write7
hold        AO22   A1=write7 A2=@u_regs._1273_/Y B1=write7_n B2=ignore
next        AND2   A=@rebuffer8554/Y B=hold
ignore_n    FLOP   D=next register=u_regs.ignore_length
ignore      INV    A=ignore_n

# READ DATA
# Bit 0 held the ID's release bit at address 0 (through u_regs._1103_) and
# now holds CONTROL at address 0x07 instead. Bit 1 gains the ID bit on reads
# alone (rebuffer6359 is !write_port), since the gate in front of its read
# data register already holds the write term.
read0       AO22   A1=@u_regs._1103_/Y A2=addr0_n B1=addr7 B2=ignore
rewire      u_regs._1107_/A1 read0
read1       AO21   A1=addr0 A2=@rebuffer6359/Y B=@u_regs._1121_/Y
rewire      u_regs._1122_/A1 read1

# IGNORE LENGTH TO THE COMMAND REGISTER
# The complement runs from the register block to the west end of the spine
# through a chain of buffers.
ignore_n_1  BUF    A=ignore_n
ignore_n_2  BUF    A=ignore_n_1
ignore_n_3  BUF    A=ignore_n_2
ignore_n_4  BUF    A=ignore_n_3

# LENGTH FIELD OF THE HEADER COMMAND
# The command register takes a header from the query path when _2020_
# (r_op[1] or a drain request) and _1030_ (the QN of r_op[0]) are both low;
# its length field is then bits 15:0 of the word, which cmd_data_arb_n stores
# inverted. With the bit set those bits are forced to 1, that is, the length
# to zero. Each OR goes in front of its register's D pin. The bit meets the
# decode of the command in the last gate before the buffer, since the path
# from the register block has the least time to spare.
not_header  OR     A=@_2294_/A B=@_2209_/A
header_ignore_n NOR2 A=not_header B=ignore_n_4
header_ignore BUF  A=header_ignore_n
length_0    OR     A=@cmd_data_arb_n[0]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[0]$_DFF_P_/D length_0
length_1    OR     A=@cmd_data_arb_n[1]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[1]$_DFF_P_/D length_1
length_2    OR     A=@cmd_data_arb_n[2]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[2]$_DFF_P_/D length_2
length_3    OR     A=@cmd_data_arb_n[3]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[3]$_DFF_P_/D length_3
length_4    OR     A=@cmd_data_arb_n[4]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[4]$_DFF_P_/D length_4
length_5    OR     A=@cmd_data_arb_n[5]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[5]$_DFF_P_/D length_5
length_6    OR     A=@cmd_data_arb_n[6]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[6]$_DFF_P_/D length_6
length_7    OR     A=@cmd_data_arb_n[7]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[7]$_DFF_P_/D length_7
length_8    OR     A=@cmd_data_arb_n[8]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[8]$_DFF_P_/D length_8
length_9    OR     A=@cmd_data_arb_n[9]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[9]$_DFF_P_/D length_9
length_10   OR     A=@cmd_data_arb_n[10]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[10]$_DFF_P_/D length_10
length_11   OR     A=@cmd_data_arb_n[11]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[11]$_DFF_P_/D length_11
length_12   OR     A=@cmd_data_arb_n[12]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[12]$_DFF_P_/D length_12
length_13   OR     A=@cmd_data_arb_n[13]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[13]$_DFF_P_/D length_13
length_14   OR     A=@cmd_data_arb_n[14]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[14]$_DFF_P_/D length_14
length_15   OR     A=@cmd_data_arb_n[15]$_DFF_P_/D B=header_ignore
rewire      cmd_data_arb_n[15]$_DFF_P_/D length_15
