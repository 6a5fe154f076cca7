# Partition placement: global placement, scan chains, buffer trees and reports
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/place
set sdc_file $::env(FLOW_SDC)
file mkdir $stage

source $flow_common/kit.tcl
read_db $::env(FLOW_DIR)/pdn/$design.odb
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
set block [ord::get_db_block]

# First placement, from the channel seed
source $flow_common/channel_seed.tcl
if {$place_timing_driven} {
  global_placement -skip_initial_place -timing_driven -density $place_density
} else {
  global_placement -skip_initial_place -density $place_density
}

# Scan chains, then placement again around the new nets
set chain_list $stage/scan_chains.txt
source $flow_common/scan_stitch.tcl
global_placement -incremental -density $place_density

# Spare groups
# They spread over the logic below the SRAMs, from the west edge to the port
# registers at the east end, on the partition's clock. The mouth band under
# the SRAMs is left to the routes into their pins.
source $flow_common/spares.tcl
set keepouts [spare_keepouts $macro_halo_x $macro_halo_y $strap_layer]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set logic_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_top [expr {min($logic_top, [[$inst getBBox] yMin])}]
  }
}
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {$logic_top / double($dbu) - $macro_halo_y - $sram_mouth_depth}]
set spare_clock [[$block findBTerm $clock_port] getNet]
set index 0
for {set row 0} {$row < $spare_group_rows} {incr row} {
  for {set column 0} {$column < $spare_group_columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $spare_group_columns}]
    set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $spare_group_rows}]
    spare_group [format spare_%02d $index] $x $y $spare_clock keepouts
    incr index
  }
}

# Buffer trees
# The shift enable reaches every scan flop. Its port is under case analysis
# in the functional constraints, so it gets a root buffer by hand, and the
# library's fanout limit then builds the tree below it.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
insert_buffer -buffer_cell $scan_enable_buffer -net [$scan_enable_net getName] \
  -buffer_name scan_enable_root -net_name scan_enable_tree
estimate_parasitics -placement
repair_design -case_ports
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt

# Reports
estimate_parasitics -placement
source $flow_common/reports.tcl

write_db      $stage/$design.odb
write_def     $stage/$design.def
write_verilog $stage/$design.v
