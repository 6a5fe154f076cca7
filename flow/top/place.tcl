# Top placement: global placement, scan chains, shift enable tree and reports
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/place
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit.tcl
source $flow_common/top_views.tcl
read_db $::env(FLOW_DIR)/pdn/$design.odb
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
set block [ord::get_db_block]

# Tie cells
# Synthesis gives every flop of the top without a reset one tie cell, from
# the register port at the north end to the clock logic beside the PLL.
# Placement and repair had buffered that constant across 2.2 mm, with a
# buf_2 on the last 2.2 mm (3.3 ns of slew). Each load gets a tie cell of its
# own before the first placement, which then puts it beside its load.
repair_tie_fanout -separation $tie_separation

# First placement
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# North units
# The placer pulls the register port, bank and sequencer towards the
# partitions' east pins, well south of their own pins on the north edge.
# Their named cells are moved into the north end of the east column, in the
# order that they took, and held there while the rest is placed again. They
# go no lower than a quarter of the way up the north end, which is left to
# their logic, so that a unit never ends on its southern edge.
set north_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getGroup] ne "NULL"} {
    continue
  }
  foreach pattern $north_unit_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend north_cells $inst
      break
    }
  }
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set heights [lmap inst $north_cells {[$inst getBBox] yMin}]
set lowest  [tcl::mathfunc::min {*}$heights]
set span    [expr {max([tcl::mathfunc::max {*}$heights] - $lowest, 1)}]
set north_x [expr {round(($die_width - $east_column_width) * $dbu)}]
set north_y [expr {round(($die_height - 0.75 * $north_unit_height) * $dbu)}]
foreach inst $north_cells {
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $north_x), [$core xMax] - [$box dx])}]
  set y [expr {$north_y + round(double([$box yMin] - $lowest) / $span * ([$core yMax] - [$box dy] - $north_y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
if {$place_timing_driven} {
  global_placement -incremental -timing_driven -density $place_density
} else {
  global_placement -incremental -density $place_density
}
foreach inst $north_cells {
  $inst setPlacementStatus PLACED
}
puts "placement: [llength $north_cells] cells of the north units held in the north end"

# Cells out of their areas
# Global placement leaves a few gates of the long nets between the register
# port and the PLL, or a readout register, outside their areas.
source $flow_common/top_areas.tcl
puts "placement: [move_into_areas] cells moved into their areas"

# Scan chains
# Placement is not run again around the chains: the chains that reach the
# west margin would pull its input registers away from their pins.
set chain_list $stage/scan_chains.txt
source $flow_common/top_scan_stitch.tcl

# Shift enable tree
# The port is under case analysis in the functional constraints, so it gets
# a root buffer by hand, and the library's fanout limit builds the rest.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
insert_buffer -buffer_cell $scan_enable_buffer -net [$scan_enable_net getName] \
  -buffer_name scan_enable_root -net_name scan_enable_tree
estimate_parasitics -placement
repair_design -case_ports
source $flow_common/supplies.tcl
detailed_placement

# Setup repair
# Synthesis builds for area and leaves sizing to the layout, so the placed
# top is sized and buffered for setup before it is judged. Logic and cell
# places stay as they are.
estimate_parasitics -placement
puts [format "setup before repair: WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup -setup_margin $place_setup_margin -skip_cell_moves -skip_pin_swap
puts "repair: [move_into_areas] cells moved into their areas"
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt

# Reports
estimate_parasitics -placement
source $flow_common/top_reports.tcl

write_db      $stage/$design.odb
write_def     $stage/$design.def
write_verilog $stage/$design.v
