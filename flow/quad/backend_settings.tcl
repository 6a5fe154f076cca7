# Partition acq_quad: settings of the stages from the clock tree to GDS

# Cells that repair may not use
# Latches, tristates and the plain clock gate have no place in the logic, and
# fill, decap and antenna cells are placed only by their own steps.
set repair_dont_use {
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}

# Corners
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set repair_corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}

# Clock tree
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8. The skew bound keeps the builder from spending skew on timing.
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set cts_cluster_size  8
set cts_cluster_diameter 60
set cts_max_skew      0.15
set cts_max_slew      0.25

# SRAM clock lead
# Each SRAM clock pin is moved one buffer up the tree, where it leads its
# read data register by about 0.15 to 0.2 ns. Two buffers up (0.4 ns) put the
# SRAM pins 0.85 ns from the top's latest flops, over the flat skew limit.
# Hold repair covers the SRAM inputs instead.
set sram_clock_lead_min 0.1
set sram_clock_lead_max 0.3
set sram_read_register_pattern {u_ch%d.u_acc.rdata_q*}

# Repair after the tree
# Hold into the SRAMs needs a margin of 0.1 ns to hold at sign-off.
set setup_margin 0.10
set hold_margin  0.10

# Global route
# Metal2 carries most pin access, so it keeps the most room.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_wns_floor -0.10
set antenna_diode    sg13g2_antennanp
set antenna_margin   30

# Detailed route
set droute_iterations 64

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The kit's rules are nominal. The slow corner takes 12% more capacitance
# and the fast one 12% less, the spread of the kit's other rule sets.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
