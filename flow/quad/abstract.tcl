# Early views of the placed partition for the top, one corner a session
# A session with several corners loaded gives the fast view the slow
# clock-to-output, so each corner runs alone.
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/abstract
set sdc_file $::env(FLOW_VIEW_SDC)
file mkdir $stage

source $flow_common/kit.tcl
read_db $::env(FLOW_DIR)/place/$design.odb
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $stage/${design}_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $stage/$design.lef
}
