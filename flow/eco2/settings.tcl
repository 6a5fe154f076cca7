# ECO 2 settings: the frame-abandoned flag and metal revision 0x01 on release 2.1's top

# Signals of release 2.1 that the change taps, by register
set eco_state_register   u_shotseq.state_q
set eco_arm_register     u_regbank.arm_q
set eco_active_register  u_shotseq.frame_active_q
set eco_read_register    u_regport.rdata_hold_q
set eco_flag_bit         3
set eco_sibling_bit      2
set eco_revision_bit     0
set eco_revision_cells   u_regport.u_revision.g_bit

# The sequencer's flops, whose reset and scan-enable buffers the flag may share
set eco_neighbour_pattern u_shotseq.*

# Fanout limit of the kit's Liberty, which a tapped net must stay within
set eco_max_fanout 8

# Farthest pin of a tapped net that a stub may run to, in um, so that every
# new wire stays as short as the group's distance to its registers
set eco_stub_reach 150

# Clock gate cells, which no leaf of the flag's clock may pass
set eco_clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Masks that may change, and the layers that the new wiring takes
set eco_mask_layers   {Metal1 Via1 Metal2 Via2 Metal3}
set eco_route_bottom  Metal1
set eco_route_top     Metal3
set eco_global_layers Metal2-Metal3
