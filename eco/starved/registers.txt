# REGISTERS WHOSE NEXT STATE CHANGES
u_ring_node.rsp_data_q*
u_ring_node.rsp_error_q*

# NEW REGISTERS
starved_q*
starved_part_q*
u_ring_node.starved_low_q*
u_ring_node.starved_high_q*
u_ring_node.starved_low_full_q*
