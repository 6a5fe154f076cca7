# Partition acq_quad: floorplan and stage settings

# Floorplan
# The outline is set for 52% utilization from the first full pass's routed
# area, as flow/common/outline.tcl proposes, and the top's die follows it.
# The partition may grow in width or height.
set die_width    1975.32
set die_height   783.68
set core_margin  5.0
set core_site    CoreSite
set utilization_target 52.0

# Pins of release 1.1 were placed on this outline. The floorplan moves those
# of the east edge with it, and those of the upper half with the north edge.
set pin_table_outline {1935.0 768.0}

# Macros
# Channel c's SRAM is placed above channel c's logic, channel 0 at the west.
set macro_masters    {RM_IHPSG13_1P_512x32_c2_bm_bist}
set sram_master      RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_channels    4
set sram_gap         10.0
set sram_orientation R0
set sram_channel_pattern {([0-9]+)}
set macro_halo_x     5.0
set macro_halo_y     2.0
set sram_mouth_depth   15.0
set sram_mouth_density 50

# Pins
# Their places come from flow/quad/pins.tsv. The side pins' layer also
# shapes the top's stand-in of the partition.
set west_pins      {smp_data_i smp_valid_i}
set clock_port     clk_i
set pin_layer_horizontal Metal3

# Routing layers
# Metal1 carries the rails and pin access, so global routing starts on Metal2.
set signal_layers    {Metal2 Metal5}
set top_signal_layer Metal5
set top_supply_layer TopMetal1

# Tie nets of the spare groups and revision pairs stay on Metal1 to Metal3,
# so that a change on those layers alone can cut any of them.
set tie_top_layer    Metal3

# Power grid
set rail_width        0.44
set strap_layer       TopMetal1
set strap_width       2.2
set strap_pitch       50.4
set strap_offset      12.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 12.0

# Placement
set place_density       0.60
set place_timing_driven 1

# Memory self-test
# The controller and its clock gate stand with the control logic in the east
# end, seeded and held there, and each channel's local stage stands in a band
# below its SRAM's BIST pins. Cells are held a margin inside the east end and
# in a band shallower than the reach that the floorplan check allows, which
# leaves room for legalization and for the spacing of the pins along the
# SRAM's edge.
set east_end_width      200.0
set east_end_margin     10.0
set east_end_patterns   {u_mbist*}
set mbist_stage_pattern {u_ch%d.u_mbist_stage.*}
set mbist_stage_depth   40.0
set mbist_stage_reach   50.0
set sram_bist_pins      {A_BIST_*}
set sram_bist_clock_pin A_BIST_CLK

# Scan
set scan_enable_port  scan_en_i
set scan_enable_buffer sg13g2_buf_8
set scan_in_port      scan_in_i
set scan_out_port     scan_out_o
set scan_chain_count  2
set scan_swap_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stage_pattern {*meta_q*}
set scan_band_height  40.0

# Spares
# Two rows of six groups keep every register within 300 um of one. Three
# rows of four left registers between the columns 306 um from the nearest
# group on release 2.0's placement.
set spare_group_rows    2
set spare_group_columns 6

# The placed utilization band of the floorplan check is in
# flow/quad/targets.tcl, which no layout stage reads.
