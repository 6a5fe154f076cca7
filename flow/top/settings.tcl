# Top level acq_top: floorplan and stage settings

# Outline
# The die follows from the partition's outline (die_width and die_height of
# the partition's settings), derived below with the top logic's width. The
# floorplan reads the partition's size from its abstract and stops if the
# column no longer fits. flow/common/outline.tcl proposes the partition's
# outline from a routed pass.
set core_margin  5.0
set core_site    CoreSite
set outline_ratio_min 1.55
set outline_ratio_max 1.65

# Macros
set partition_master    acq_quad
set partition_instances {u_quad0 u_quad1 u_quad2 u_quad3}
set partition_clock_pin clk_i
set partition_sample_pins {smp_data_i smp_valid_i}
set pll_master          acq_pll
set pll_instance        u_pll
set macro_orientation   R0
set macro_halo_x        2.0
set macro_halo_y        4.0

# Partition column
# From the south: the strip for the PLL and the clock root, then the four
# partitions with plain channels between them, then the north margin.
set west_margin      35.0
set west_gap         20.0
set south_strip      240.0
set channel_max      60.0
set north_margin_min 20.0
set east_gap         15.0

# Partition origins keep the partition's pins on the top's tracks
set macro_grid_x 0.48
set macro_grid_y 0.42

# Partition origins from the south, each on the macro grid, so that a
# channel never grows past its limit
proc partition_rows {height} {
  set grid $::macro_grid_y
  set y [expr {round(ceil($::south_strip / $grid - 1e-9) * $grid * 1000) / 1000.0}]
  set rows {}
  foreach name $::partition_instances {
    lappend rows $y
    set y [expr {round(floor(($y + $height + $::channel_max) / $grid + 1e-9) * $grid * 1000) / 1000.0}]
  }
  return $rows
}

# PLL
# Its signal pins sit on a 3.36 um grid from its west edge, so its origin
# must lie on that grid in x. The ring is a hard placement blockage, and
# routing blockages on the supply layers keep the core straps off it.
set pll_grid_x      3.36
set pll_ring        20.0
set pll_clock_pin   CLK
set pll_ring_layers {TopMetal1 TopMetal2}
set pll_control_width 60.0

# Top logic
# The top's own logic stands in a column along the east edge, the input
# registers in the west margin, and the clock logic beside the PLL. The
# channels, the gaps beside the partitions, the north margin and the south
# strip east of the clock logic are plain areas, blocked for cells. The
# register port's PLL control and lock status registers are fenced beside
# the PLL. Fences are not used otherwise, since the placer keeps every cell
# that is not a member out of a fence, buffers and gates of the unit too.
set east_column_width 190.0
set clock_logic_width 150.0
set west_margin_patterns {u_sample_in.*}
set east_column_patterns {u_regport.* u_regbank.* u_shotseq.* u_readout.*}
set pll_side_patterns    {u_regport.*}

# Die from the partition's outline
# Across: west margin and gap to the grid, the partition, a gap and the east
# column, to the micron. Up: the partition rows and the north margin, to
# the micron above.
proc die_outline {width height} {
  set grid $::macro_grid_x
  set column_x [expr {ceil(($::west_margin + $::west_gap) / $grid - 1e-9) * $grid}]
  set across [expr {round($column_x + $width + $::east_gap + $::east_column_width)}]
  set up [expr {ceil([lindex [partition_rows $height] end] + $height + $::north_margin_min - 1e-6)}]
  return [list [expr {double($across)}] [expr {double($up)}]]
}
set partition_settings [file join [file dirname [file normalize [info script]]] .. quad settings.tcl]
set reader [interp create]
$reader eval [list source $partition_settings]
set partition_width  [$reader eval set die_width]
set partition_height [$reader eval set die_height]
set partition_pin_outline [$reader eval set pin_table_outline]
interp delete $reader
lassign [die_outline $partition_width $partition_height] die_width die_height

# Pins of release 1.1 were placed on this die around a partition of the
# height in partition_pin_outline. The floorplan moves them with their edges
# and partitions for the outline above.
set pin_table_outline {2195.0 3512.0}

# The register port, bank and sequencer stand at the north end of the
# column, under their pins, and the readout below them. Their 1,000 cells
# or so fill about a third of the rows in the north end.
set north_unit_patterns {u_regport.* u_regbank.* u_shotseq.*}
set north_unit_height   400.0

# The margin holds one input register a row, so each partition's 48 spread
# over some 190 um about the height of its pins.
set input_register_reach 200.0

# Pins
# Their places come from flow/top/pins.tsv. The groups here are for the
# floorplan checks.
set west_pins  {adc_data_i adc_valid_i}
set east_pins  {rec_data_o rec_valid_o rec_last_o rec_chan_o rec_ready_i}
set north_pins {fire_i rst_ni rst_reg_ni reg_clk_i reg_req_i reg_we_i reg_addr_i reg_wdata_i
                reg_ack_o reg_rdata_o}
set south_pins {pll_ref_i clk_adc_o clk_pulser_o scan_mode_i scan_en_i scan_in_i scan_out_o}
set pin_layer_horizontal Metal3

# Routing layers
# Metal1 carries the rails and pin access, so global routing starts on Metal2.
set signal_layers    {Metal2 TopMetal1}
set top_signal_layer TopMetal1
set top_supply_layer TopMetal2

# Tie nets of the spare groups and revision pairs stay on Metal1 to Metal3,
# so that a change on those layers alone can cut any of them.
set tie_top_layer    Metal3

# Power grid
# Rails and TopMetal1 straps repeat the partition's grid in the top's own
# rows, and TopMetal2 carries VDD and VSS over the whole die but the PLL and
# its ring. The grid has no Metal5 straps: they would run beside the rails,
# which pdngen then finds without a connection to the next layer up.
# TopMetal2 straps stay under the kit's wide-line width, so that the straps
# that pdngen adds to join short pieces of the grid, such as those above the
# PLL ring, never come under the wide-line spacing.
set rail_width     0.44
set strap_layer    TopMetal1
set strap_width    2.2
set strap_pitch    50.4
set strap_offset   12.6
set supply_layer   TopMetal2
set supply_width   4.8
set supply_pitch   30.0
set supply_offset  30.0

# Analog supply
# The PLL draws 3 mA from AVDD. Each strap is as wide as the PLL's pin.
set analog_nets        {AVDD AVSS}
set analog_current_ma  3.0

# TopMetal2 wide-line rule of the kit (TM2.bR)
set wide_line_width    5.0
set wide_line_run      50.0
set wide_line_spacing  5.0

# Placement
set place_density       0.70
set place_timing_driven 1
set place_setup_margin  0.0

# Each tie cell stands this far from its one load
set tie_separation      1.0

# Metal revision: tie pairs of the REVISION bits
set revision_pattern       {u_regport.u_revision.*}
set revision_bits          8
set revision_pairs_per_row 4

# Spares
# Groups every 200 um up the east column keep its registers within about
# 150 um of one. A west margin group stands just above its partition's input
# band, which takes one input register a row, so that no input register
# loses its row to it.
set spare_east_pitch   200.0
set spare_west_offset  [expr {$input_register_reach / 2 + 10.0}]
set spare_fence_offset 15.0
set spare_fence_pitch  24.0

# Scan
# Chains 0 to 7 run on clk, each from its scan input register through
# partition q's chain 0 or 1 (chains 2q and 2q+1), chain 8 holds the reg_clk
# flops alone.
set scan_enable_port   scan_en_i
set scan_enable_buffer sg13g2_buf_8
set scan_in_port       scan_in_i
set scan_out_port      scan_out_o
set scan_main_chains   8
set scan_register_chain 8
set scan_register_clock_port reg_clk_i
set partition_scan_in  scan_in_i
set partition_scan_out scan_out_o
set partition_chains   2
set scan_head_pattern  {^scan_head_q\[([0-9]+)\]}
set scan_swap_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stage_pattern {*meta_q*}
set scan_band_height   40.0

# Checks
set utilization_min 20.0
set utilization_max 70.0

# Partition placeholder
# Until the partition's abstract is built, the top is placed against a
# stand-in with the partition's pins by edge and the boundary budgets as its
# timing.
set placeholder_period      8.333
set placeholder_west_budget 2.5
set placeholder_east_budget 5.0
set placeholder_pin_band    {20.0 480.0}

# Back end: cells that repair may not use
# Latches, tristates and the plain clock gate have no place in the logic, and
# fill, decap and antenna cells are placed only by their own steps.
set repair_dont_use {
  sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}

# Back end: corners
# The partition's and the PLL's views carry the kit's corner names.
set repair_corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m40C
}

# Clock trunk
# The trunk leaves the bypass mux east along the south strip and turns north
# at the foot of the east column, with a node at each partition's clock pin
# and one in the north end. The spine runs north in the west margin, with a
# node beside each partition's input registers. Trunk nets route on Metal5
# and TopMetal1 with double width and spacing, and estimates before routing
# take those layers' values for every clock wire.
set trunk_buffer        sg13g2_buf_16
set trunk_tap_buffer    sg13g2_buf_8
set trunk_east_offset   5.0
set trunk_west_offset   5.0
set trunk_root_offset   10.0
set trunk_corner_height 200.0
set trunk_layers        {Metal5 TopMetal1}
set trunk_rule          clock_trunk

# Local trees below the taps
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8. The skew bound keeps the builder from spending skew on timing.
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_max_skew         0.15
set cts_max_slew         0.25

# Padding of early taps
# Each tap whose registers arrive earlier than the latest tap's, the
# partitions' internal delay counted, gets buffers ahead of its tap buffer.
# A round adds what the deficit asks at the stage delay below, and the
# rounds stop within half a stage.
# The partition's registers spread over 0.26 ns at the slow corner behind
# its clock pin (its own clock tree report), and its view gives only the
# latest of them.
set partition_register_spread 0.26
set pad_buffer      sg13g2_buf_4
set pad_stage_delay 0.08
set pad_rounds      4

# Gate pads
# A gate's registers are padded to the mean of their tap's gated registers,
# one buffer at a time, and never by more than this many buffers.
set gate_pad_limit  8

# Repair after the tree
set setup_margin 0.10
set hold_margin  0.10

# Global route
# Metal2 carries most pin access, so it keeps the most room.
set route_layer_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set route_wns_floor -0.10
set antenna_diode   sg13g2_antennanp
set antenna_margin  30

# Detailed route
set droute_iterations 64

# Hold ECO on the routed database
# The port paths into the input registers meet hold by a few picoseconds on
# the routed wires, and sign-off extracts them apart from the flow.
set eco_hold_margin 0.05

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The kit's rules are nominal. The slow corner takes 12% more capacitance
# and the fast one 12% less, as in the partition.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
