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

# Buffer trees
# The shift enable and other high-fanout nets get their trees here, from
# the fanout, slew and load limits of the library.
estimate_parasitics -placement
repair_design
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt

# Reports
estimate_parasitics -placement
source $flow_common/reports.tcl

write_db      $stage/$design.odb
write_def     $stage/$design.def
write_verilog $stage/$design.v
