# Revision 2 on the spare cells of layout top 31
#
# gate KIND NAME PIN=NET ...   a spare of that kind, with its pins on these nets
# move INSTANCE PIN NET        an existing pin moved onto another net
# chain INDEX FLOP [NEXT]      the flop joins scan chain INDEX ahead of NEXT, or the nearest
#                              register, where @chain is its input
# name GATE REGISTER           the flop takes the RTL register's name
# place GATE SPARE             the gate goes on that spare
#
# A net named rev2_* is new. @tie is the tie-low net of the gate's group,
# @scan_en the scan enable leaf and @hclk the hclk leaf nearest the gate,
# and @chain the scan chain's net where the flop joins it.
# Existing nets of the base, as the routed netlist names them:
#   net11360  hresetn, off the hresetn path into the reset synchronizer
#   net9603   core reset released, as the core copy of CTRL sees it
#   _09376_   a word-sized access taken in the idle state, hresetn high
#   _09331_   the address phase decodes to a local read
#   _09333_   the address is STATUS, from _17701_
#   _09332_ _09348_  core busy and handshake busy, STATUS bits 0 and 1
#   _09334_ _09356_  CTRL bits 0 and 1
#   _09336_ _09357_  local read data of bits 0 and 1, from _17704_ and _17725_
#   _14888_ _14889_  next state of the data phase, ERROR where both are high
#   _09431_ _09721_ _09363_  next states of CTRL[1], CTRL_CORE[1] and read data 2

# ID reads 32'h414D_4F02
# Read data bits 0 and 1 swap their local data gates: bit 1's takes the AO221
# whose third term is the ID decode, and bit 0's the AO32 without it.
move _17704_ A1 _09348_
move _17704_ B1 _09356_
move _17725_ A2 _09332_
move _17725_ A3 _09332_
move _17725_ B1 _09334_
move _17709_ A2 _09357_
move _17727_ A2 _09336_

# CTRL and CTRL_CORE reset to 1
# CTRL_CORE's gates stand in group 10, 70 um east, with a buffer to drive
# the result back.
# CTRL[1]'s next-state gate loses its reset term, which the new AND makes
# redundant, so that the hresetn path into the reset synchronizer loses a load.
move _17799_ C @tie
gate NAND2x1 ctrl_1_and A=net11360 B=_09431_ Y=rev2_ctrl_1_n
gate INVx1 ctrl_1 A=rev2_ctrl_1_n Y=rev2_ctrl_1
move u_ahb.ctrl\[1\]$_SDFFE_PP1P_ D rev2_ctrl_1
gate NAND2x1 ctrl_core_1_and A=net9603 B=_09721_ Y=rev2_ctrl_core_1_n
gate INVx1 ctrl_core_1 A=rev2_ctrl_core_1_n Y=rev2_ctrl_core_1_near
gate BUFx2 ctrl_core_1_drive A=rev2_ctrl_core_1_near Y=rev2_ctrl_core_1
move u_ahb.ctrl_core\[1\]$_SDFFE_PP1P_ D rev2_ctrl_core_1
place ctrl_core_1_drive spare_10_buf_1

# STATUS read decode
# The STATUS select gate takes the local read load and address bit 3 in place
# of its full address decode. Among the local registers (ID, CTRL, STATUS and
# COUNT_CLEAR) only STATUS has bit 3 set, and read data bits 0 and 1 take the
# select only on a local read, so they read as before while _09333_ becomes
# the load of a STATUS read.
move _17701_ A _09376_
move _17701_ B _09331_

# error_seen: set by an ERROR response, cleared by a STATUS read
# An ERROR response starts exactly where the data phase's next state is
# ERROR. The next state and the scan mux stand in group 8, 75 um west, with
# a buffer at each end of the way. The next state's two gates there take the
# data phase's two-fold next-state drivers directly.
gate NOR2x1 error_kept A=rev2_error_seen_n B=_09333_ Y=rev2_error_kept
gate NAND2x1 error_hold A=rev2_error_kept B=net11360 Y=rev2_error_hold_n
gate BUFx2 error_hold_far A=rev2_error_hold_n Y=rev2_error_hold_far
gate NAND2x1 error_set A=_14888_ B=_14889_ Y=rev2_error_set_n
gate NAND2x1 error_next A=rev2_error_set_n B=rev2_error_hold_far Y=rev2_error_next
gate INVx1 shift_n A=@scan_en Y=rev2_shift_n
gate AO22x1 error_scan A1=@scan_en A2=@chain B1=rev2_shift_n B2=rev2_error_next Y=rev2_error_mux
gate BUFx2 error_scan_drive A=rev2_error_mux Y=rev2_error_d
gate DFFHQNx1 error_seen CLK=@hclk D=rev2_error_d QN=rev2_error_seen_n
# Join the chain ahead of ahb_hreadyout, behind state[0], whose two-fold
# output drives the way to the mux in group 8 within the slew limit.
chain 24 error_seen u_ahb.ahb_hreadyout$_SDFFE_PP1P_
name error_seen u_ahb.error_seen$_SDFFE_PP0P_
place error_hold spare_9_nand2_0
place error_hold_far spare_9_buf_1
place error_set spare_8_nand2_0
place error_next spare_8_nand2_1
place error_scan spare_8_mux_0
place error_scan_drive spare_8_buf_0

# STATUS[2] reads error_seen
gate INVx1 error_seen_read A=rev2_error_seen_n Y=rev2_error_seen
gate AO22x1 read_data_2 A1=rev2_error_seen A2=_09333_ B1=_09363_ B2=_09363_ Y=rev2_read_data_2
move u_ahb.ahb_hrdata\[2\]$_SDFFE_PP0P_ D rev2_read_data_2
place read_data_2 spare_9_mux_0

# Hold of the ring's input 3
# The new wire of CTRL_CORE[1]'s next state runs beside a core_clk trunk of
# the north band and adds 0.2 fF to it, so that the clock of u_ring.stage1[3],
# the slice's least hold in flat timing, comes 0.6 ps later. Group 9's last
# buffer lengthens the data path into that register.
gate BUFx2 ring_3_delay A=net1045 Y=rev2_ring_3
move u_ring.stage1\[3\]$_DFF_P_ D rev2_ring_3
place ring_3_delay spare_9_buf_0
