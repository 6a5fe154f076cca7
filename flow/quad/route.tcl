# Partition routing: input diodes, global route, repair, antennas, detailed route
source $::env(FLOW_SETTINGS)
source $::env(FLOW_BACKEND_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/route
set sdc_file $::env(FLOW_SDC)
file mkdir $stage

source $flow_common/kit_corners.tcl
read_db $::env(FLOW_DIR)/cts/$design.odb
set clock_tree_built 1
source $flow_common/constraints.tcl
unset_case_analysis [get_ports $scan_enable_port]
source $flow_common/parasitics.tcl
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Diodes at the inputs
# The top's wires reach these pins, and the top sees no antenna values in
# the partition's abstract, so each input gets a diode just inside its pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[incr diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
puts "diodes: $diodes inputs"
source $flow_common/supplies.tcl
detailed_placement

# Global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt
global_route -congestion_report_file $stage/congestion.rpt -verbose

# Antennas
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

# Detailed route
detailed_route -output_drc $stage/drc.rpt -droute_end_iter $droute_iterations -verbose 1
set antennas [check_antennas -report_file $stage/antenna.rpt]
set markers 0
if {[file exists $stage/drc.rpt]} {
  set file [open $stage/drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $file
}

# Extraction drops the router's patches, so the database is written first
write_db  $stage/$design.odb
write_def $stage/$design.def

# Reports on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage/$design.spef
read_spef $stage/$design.spef
set stage_figures [list "diodes at inputs" $diodes "antenna nets (global)" $global_antennas \
  "router DRC markers" $markers "antenna nets" $antennas]
source $flow_common/arrival.tcl
source $flow_common/stage_reports.tcl
