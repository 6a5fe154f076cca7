# Final views for the top at one corner: Liberty from the routed partition, LEF at the slow corner
# A session with several corners loaded gives the fast view the slow
# clock-to-output, so each corner runs alone.
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/views
set sdc_file $::env(FLOW_VIEW_SDC)
file mkdir $stage

source $flow_common/kit.tcl
read_db $::env(FLOW_DIR)/final/$design.odb
set clock_tree_built 1
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
read_spef $::env(FLOW_DIR)/final/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $stage/${design}_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $stage/$design.lef
}
