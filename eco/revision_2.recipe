# Revision 2 in spare cells
#
# Net names are those of release 2.0's final netlist. scripts/spare_patch.py maps
# each gate onto a free spare near the nets it joins and writes
# eco/revision_2.patch. Lines:
#   net NAME NET             a name for an existing net
#   gate NAME KIND INPUTS    a new net NAME, driven by a spare gate
#   cut NET                  the old driver of NET moves to a new net, NET.old
#   drive NET KIND INPUTS    a spare gate drives the cut net NET
#   register NAME D QN       the spare flop that holds revision 2's register NAME
#   scan                     the flop joins the nearest scan chain

# Access decode registers, true and complement
net pa6 _017957_
net pa6_n _000065_
net pa5 net2410
net pa4 _017955_
net pa3 _016157_
net pa0 net2404
net pa0_n _000059_
net index1 _025883_
net pending net3443
net write _018271_
net write_n _013388_
net format_error_n _013387_
net hwdata0 net659
net reset net4684

# CONTROL hit: group 7, index 1
gate group654_n NAND3 pa6 pa5 pa4
gate index1_3_n NAND2 pa3 index1
gate control NOR2 group654_n index1_3_n
gate control_ok_n NAND2 control format_error_n

# Lock register: set by a CONTROL write with bit 0 set, cleared by reset
gate set_data_n NAND3 pending write hwdata0
gate set_n OR2 set_data_n control_ok_n
register u_ahb_regs.route_lock$_SDFFE_PP0P_ lock_next lock_n
gate lock_next AOI21 lock_n set_n reset
scan

# Write allowed (pending, write, no static error): not to ROUTE while locked
gate lock INV lock_n
gate route_open NAND2 pa6_n lock
cut _038056_
drive _038056_ AND2 _038056_.old route_open

# Access error, complemented ahead of the response registers: a locked ROUTE
# write is an error, and CONTROL errs only on its format
gate locked_write_n NAND3 write pa6_n lock
gate error_kept_n NAND2 _057555_.old locked_write_n
cut _057555_
drive _057555_ NAND2 error_kept_n control_ok_n

# Read data in the wait state, group 7: INFO reads revision 2 and the depth of
# 112 (bits 6:4), CONTROL the lock alone
gate pending3_n NAND2 pending pa3
gate group7 NOR2 group654_n pending3_n
gate group7_1_n NAND2 group7 pa0
gate group7_1_lock NOR2 group7_1_n lock_n
cut _047237_
drive _047237_ OR2 _047237_.old group7_1_lock
cut _043103_
drive _043103_ XNOR2 _043103_.old group7_1_n
cut _043107_
drive _043107_ XNOR2 _043107_.old group7_1_n
cut _043111_
drive _043111_ XNOR2 _043111_.old group7_1_n
cut _025992_
drive _025992_ XOR2 _025992_.old group7
cut _026001_
drive _026001_ AO21 group7 pa0_n _026001_.old
