# Revision 2 in spare cells
#
# Net names are those of release 2.0's final netlist. scripts/spare_patch.py maps
# each gate onto a free spare near the nets it joins and writes
# eco/revision_2.patch. Lines:
#   net NAME NET             a name for an existing net
#   gate NAME KIND INPUTS    a new net NAME, driven by a spare gate
#   cut NET                  the old driver of NET moves to a new net, NET.old
#   drive NET KIND INPUTS    a spare gate drives the cut net NET
#   pin CELL PIN SIGNAL      an input of an existing gate moves to SIGNAL
#   critical NAMES           gates that take the nearest spare first, in this order
#   register NAME D QN       the spare flop that holds revision 2's register NAME
#   scan                     the flop joins the nearest scan chain

# Access decode registers, true and complement. Where a register has several
# copies, the one with setup slack to spare and a pin near the spares is taken,
# so that each new branch stays short and low.
net pa6_n net2413
net pa6 _017957_
net pa5_4 _018527_
net pa3 _016157_
net pa0 net2405
net pa0_n _016154_
net index1 _025883_
net pending _016532_
net write _018271_
net format_error_n _013387_
net hwdata0 net6734
net reset net4684
net rst_n_n _017951_

# CONTROL hit (group 7, index 1) with no format error
gate group654_n NAND2 pa6 pa5_4
gate index1_3_n NAND3 pa3 index1 format_error_n
gate control_ok NOR2 group654_n index1_3_n

# Lock register: set by a CONTROL write with bit 0 set, cleared by reset. The
# write data arrives late in the cycle, so it enters at the last two gates.
gate write_pending_n NAND2 pending write
gate control_n INV control_ok
gate lock_set_ready NOR2 write_pending_n control_n
gate lock INV lock_n
gate lock_hold_n AOI21 lock_set_ready hwdata0 lock
gate lock_next NOR2 lock_hold_n reset
critical lock_next lock_hold_n index1_3_n
register u_ahb_regs.route_lock$_SDFFE_PP0P_ lock_next lock_n
scan

# Write allowed and access error: the address term that both take, with the
# write, is closed for a ROUTE write while locked. The write is then not applied
# and errs.
gate locked_write_n NAND3 write pa6_n lock
cut _038055_
drive _038055_ AND2 _038055_.old locked_write_n

# Access error: CONTROL without a format error joins the reset input of the
# response's OR3, so that it gets OKAY
gate reset_or_control OR2 rst_n_n control_ok
pin _107932_ A reset_or_control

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
