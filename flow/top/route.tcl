# Top routing: diodes at the partitions and the trunk, global route, repair, antennas, detailed route
source $::env(FLOW_SETTINGS)
set flow_top    [file dirname [file normalize [info script]]]
set flow_common [file dirname $flow_top]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/route
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit_corners.tcl
source $flow_top/corner_views.tcl
read_db $::env(FLOW_DIR)/cts/$design.odb
set clock_tree_built 1
source $flow_common/constraints.tcl
unset_case_analysis [get_ports $scan_enable_port]
source $flow_common/parasitics.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Diodes
# The partitions' wires end at their pins, so each partition input gets a
# diode beside its pin, and each top gate that a partition drives one beside
# its input. The long trunk wires get one at every trunk and tap buffer.
# Detailed placement moves a diode that falls in a plain area to the nearest
# row of the top's own areas.
set trunk_nets [get_nets -quiet {trunk_* clock_tap_* clock_pad*}]
unset_dont_touch $trunk_nets
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes [dict create partition 0 driven 0 trunk 0]
proc add_diode {kind net x y} {
  dict incr ::diodes $kind
  set name "${kind}_diode_[dict get $::diodes $kind]"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
}

foreach name $partition_instances {
  set partition [$block findInst $name]
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set outside [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
    if {[$iterm isInputSignal]} {
      add_diode partition $net $outside $y
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] load_x load_y
        add_diode driven $net $load_x $load_y
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(trunk_|clock_tap_|clock_pad)} [$inst getName]]} {
    lassign [$inst getLocation] x y
    add_diode trunk [[$inst findITerm A] getNet] $x $y
  }
}
puts "diodes: [dict get $diodes partition] at partition inputs, [dict get $diodes driven] at gates\
  that partitions drive, [dict get $diodes trunk] at trunk buffers"
source $flow_common/supplies.tcl
detailed_placement
set_dont_touch $trunk_nets

# Global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
repair_design
# Setup repair would take out port buffers, which every port needs, so it
# removes no buffer.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt
global_route -congestion_report_file $stage/congestion.rpt -verbose

# Antennas
# The trunk's nets leave dont_touch here, so that repair may add diodes on them.
unset_dont_touch $trunk_nets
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
set stage_figures [list "diodes at partition inputs" [dict get $diodes partition] \
  "diodes at gates of partition outputs" [dict get $diodes driven] "diodes at the trunk" [dict get $diodes trunk] \
  "antenna nets (global)" $global_antennas "router DRC markers" $markers "antenna nets" $antennas]
source $flow_top/reports.tcl
