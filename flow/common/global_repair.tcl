# Global route, repair on its wires, antennas, and the gate to detailed routing
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$route_repair_options
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt
global_route -congestion_report_file $stage/congestion.rpt -verbose

# Antennas
# Nets under dont_touch, such as a clock trunk, leave it here, so that
# repair may add diodes on them.
if {[llength $antenna_free_nets] > 0} {
  unset_dont_touch $antenna_free_nets
}
repair_antennas $antenna_diode -ratio_margin $antenna_margin
source $flow_common/supplies.tcl
detailed_placement
global_route -congestion_report_file $stage/congestion.rpt
set global_antennas [check_antennas -report_file $stage/antenna_global.rpt]

# Detailed routing starts only with timing near its target
estimate_parasitics -global_routing
set global_wns [worst_slack -max]
set global_hold [worst_slack -min]
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns, %d antenna nets" \
  $global_wns $global_hold $global_antennas]
write_db $stage/$design.global.odb
if {$global_wns < $route_wns_floor || $global_hold < $route_wns_floor} {
  error "global route: timing misses by more than [expr {-$route_wns_floor}] ns, detailed routing not started"
}
