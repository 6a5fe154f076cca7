# Top routing session on a routed or clocked database
source $::env(FLOW_SETTINGS)
set flow_top    [file dirname [file normalize [info script]]]
set flow_common [file dirname $flow_top]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/$stage_name
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit_corners.tcl
source $flow_top/corner_views.tcl
read_db $::env(FLOW_DIR)/$input_stage/$design.odb
set clock_tree_built 1
source $flow_common/constraints.tcl
unset_case_analysis [get_ports $scan_enable_port]
source $flow_common/parasitics.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
