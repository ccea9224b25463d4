# Revision 2 on the spare cells of layout top 31
#
# gate KIND NAME PIN=NET ...   a spare of that kind, with its pins on these nets
# move INSTANCE PIN NET        an existing pin moved onto another net
# chain INDEX FLOP             the flop joins scan chain INDEX where @chain is its input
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
#   _09333_   the address is STATUS
#   _09377_   ID is loaded into the read data
#   _09335_   the address is ID, into read data bit 0
#   _14888_ _14889_  next state of the data phase, ERROR where both are high
#   _09431_ _09721_ _09360_ _09363_  next states of CTRL[1], CTRL_CORE[1], read data 1 and 2

# Give group 10's mux the read data gate, whose B pins share one net. The
# router found no clean access to its B pins for two nets beside the held
# wires there (two M2 line ends at x = 262 um).
place read_data_2 spare_10_mux_0

# ID reads 32'h414D_4F02
move _17704_ C @tie
gate NOR2x1 read_data_1_or A=_09360_ B=_09377_ Y=rev2_read_data_1_n
gate INVx1 read_data_1 A=rev2_read_data_1_n Y=rev2_read_data_1
move u_ahb.ahb_hrdata\[1\]$_SDFFE_PP0P_ D rev2_read_data_1

# CTRL and CTRL_CORE reset to 1
gate NAND2x1 ctrl_1_and A=net11360 B=_09431_ Y=rev2_ctrl_1_n
gate INVx1 ctrl_1 A=rev2_ctrl_1_n Y=rev2_ctrl_1
move u_ahb.ctrl\[1\]$_SDFFE_PP1P_ D rev2_ctrl_1
gate NAND2x1 ctrl_core_1_and A=net9603 B=_09721_ Y=rev2_ctrl_core_1_n
gate INVx1 ctrl_core_1 A=rev2_ctrl_core_1_n Y=rev2_ctrl_core_1
move u_ahb.ctrl_core\[1\]$_SDFFE_PP1P_ D rev2_ctrl_core_1

# STATUS read decode
gate NAND2x1 local_read A=_09376_ B=_09331_ Y=rev2_local_read_n
gate INVx1 status_select A=_09333_ Y=rev2_status_select_n
gate NOR2x1 status_read A=rev2_local_read_n B=rev2_status_select_n Y=rev2_status_read

# error_seen: set by an ERROR response, cleared by a STATUS read
# An ERROR response starts exactly where the data phase's next state is ERROR.
gate NOR2x1 error_kept A=rev2_error_seen_n B=rev2_status_read Y=rev2_error_kept
gate AO22x1 error_next A1=_14888_ A2=_14889_ B1=rev2_error_kept B2=net11360 Y=rev2_error_next
gate INVx1 shift_n A=@scan_en Y=rev2_shift_n
gate AO22x1 error_scan A1=@scan_en A2=@chain B1=rev2_shift_n B2=rev2_error_next Y=rev2_error_d
gate DFFHQNx1 error_seen CLK=@hclk D=rev2_error_d QN=rev2_error_seen_n
chain 24 error_seen
name error_seen u_ahb.error_seen$_SDFFE_PP0P_

# STATUS[2] reads error_seen
gate INVx1 error_seen_read A=rev2_error_seen_n Y=rev2_error_seen
gate AO22x1 read_data_2 A1=rev2_error_seen A2=rev2_status_read B1=_09363_ B2=_09363_ Y=rev2_read_data_2
move u_ahb.ahb_hrdata\[2\]$_SDFFE_PP0P_ D rev2_read_data_2
