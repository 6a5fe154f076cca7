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

# Tie nets
source $::env(FLOW_HOOKS)
source $flow_common/spares.tcl
set low_nets [tie_nets {}]
net_layer_range $low_nets [lindex $signal_layers 0] $tie_top_layer
puts "tie nets: [llength $low_nets] held to [lindex $signal_layers 0] to $tie_top_layer"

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

# Global route, repair and antennas
set route_repair_options {}
set antenna_free_nets {}
source $flow_common/global_repair.tcl

# Detailed route
source $flow_common/detail_route.tcl

# Reports on extracted wires
read_spef $stage/$design.spef
set stage_figures [list "diodes at inputs" $diodes "antenna nets (global)" $global_antennas \
  "router DRC markers" $markers "antenna nets" $antennas]
source $flow_common/arrival.tcl
source $flow_common/stage_reports.tcl
