# Two spare inverters of island 10 in series in the data input of
# sts_cycle_done_q, which keeps the function. The net into that input has
# no other load, the register lies 10 um north of the island, and its
# path has over 300 ps of setup slack at SS for the two stages.
net eco_cycle_done_inverted
net eco_cycle_done
pin spare_i10_inv_0/A sts_cycle_done_q$_SDFF_PP0_/D
pin spare_i10_inv_0/Y eco_cycle_done_inverted
pin spare_i10_inv_1/A eco_cycle_done_inverted
pin spare_i10_inv_1/Y eco_cycle_done
pin sts_cycle_done_q$_SDFF_PP0_/D eco_cycle_done
