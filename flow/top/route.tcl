# Top routing: diodes at the partitions and the trunk, global route, repair, antennas, detailed route
set stage_name  route
set input_stage cts
source [file dirname [file normalize [info script]]]/session.tcl
source $::env(FLOW_HOOKS)

# Tie nets
# The revision pairs reach read gates up to 60 um away, and without a layer
# range one such net climbed to Metal5.
source $flow_common/spares.tcl
set low_nets [tie_nets [list $revision_pattern]]
net_layer_range $low_nets [lindex $signal_layers 0] $tie_top_layer
puts "tie nets: [llength $low_nets] held to [lindex $signal_layers 0] to $tie_top_layer"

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

# Global route, repair and antennas
# Setup repair would take out port buffers, which every port needs, so it
# removes no buffer.
set route_repair_options -skip_buffer_removal
set antenna_free_nets $trunk_nets
source $flow_common/global_repair.tcl

# Detailed route
source $flow_common/detail_route.tcl

# Reports on extracted wires
read_spef $stage/$design.spef
set stage_figures [list "diodes at partition inputs" [dict get $diodes partition] \
  "diodes at gates of partition outputs" [dict get $diodes driven] "diodes at the trunk" [dict get $diodes trunk] \
  "antenna nets (global)" $global_antennas "router DRC markers" $markers "antenna nets" $antennas]
source $flow_top/reports.tcl
