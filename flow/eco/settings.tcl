# ECO 1, the stall counter: settings of the ECO stage on the routed top

# New registers
# Names as the patched copy's synthesis gives them, here as name prefixes.
# Each group's cells are placed beside an anchor register of release 1.0,
# whose reset and scan enable nets they share.
set eco_register_prefixes {u_readout.stall_q u_regbank.stall_q u_regbank.stall_count_q}
set eco_groups {
  readout {u_readout.stall_q}                   u_readout.head_valid_q
  regbank {u_regbank.stall_q u_regbank.stall_count_q} u_regbank.channel_done_q
}
set eco_prefix eco1_

# Read data
# Bits 15 to 0 of the read data registers take the count at 0x015, when no
# channel read is done. The select needs a copy for each eight loads.
set eco_read_register    {u_regport.rdata_hold_q[%d]}
set eco_count_register   {u_regbank.stall_count_q[%d]}
set eco_address_register {u_regport.access_addr_q[%d]}
set eco_address_bits     10
set eco_channel_done     u_regbank.channel_done_q
set eco_read_address    0x015
set eco_read_bits       16
set eco_select_loads    8

# A gate that drives a read data register's D pin is replaced by one that
# also takes the new term, so the register loads old OR (select AND count).
# Each entry gives the new master, the old pins' new names, and the added
# pins: nterm is NAND(select, count), select and count are the signals.
# Another gate keeps its place, and an a21o goes in front of the D pin.
set eco_merge_masters {
  sg13g2_nand2_1 {sg13g2_nand3_1 {A A B B}     {C nterm}}
  sg13g2_nand3_1 {sg13g2_nand4_1 {A A B B C C} {D nterm}}
  sg13g2_inv_1   {sg13g2_nand2_1 {A A}         {B nterm}}
  sg13g2_buf_1   {sg13g2_a21o_1  {A B1}        {A1 select A2 count}}
}
set eco_term_master   sg13g2_nand2_1
set eco_insert_master sg13g2_a21o_1

# Loads
# The library's fanout limit binds clock, reset and scan enable nets too.
set eco_max_fanout 8

# Long nets
# A new net longer than this is cut into segments, a buffer each.
set eco_repeater_master   sg13g2_buf_4
set eco_repeater_distance 400.0

# Clock gates
# A leaf behind one of these is refused.
set eco_clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Hold and antennas
# The margin of release 1.0's own hold ECO. Repair runs with the cells and
# untouched nets of 1.0 held, so it pads only the new paths.
set eco_hold_margin   0.05
set eco_antenna_rounds 3
