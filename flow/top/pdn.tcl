# Top power grid: rails and straps in the top's rows, TopMetal2 over the die, PLL supplies
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design $::env(FLOW_DESIGN)
set stage  $::env(FLOW_DIR)/pdn
set macro_masters {}
file mkdir $stage

source $flow_common/kit.tcl
source $flow_common/top_views.tcl
read_db $::env(FLOW_DIR)/floorplan/$design.odb
source $flow_common/supplies.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# PLL supply nets
foreach net_name $analog_nets {
  set type [expr {$net_name eq [lindex $analog_nets 0] ? "POWER" : "GROUND"}]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setSpecial
  $net setSigType $type
  add_global_connection -net $net_name -inst_pattern "^$pll_instance\$" -pin_pattern "^$net_name\$" \
    [string map {POWER -power GROUND -ground} $type]
}
global_connect

# Core grid
# Over the partitions only TopMetal2 passes, since their abstract blocks
# Metal1 to TopMetal1.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer $supply_layer -width $supply_width -pitch $supply_pitch \
  -offset $supply_offset -extend_to_boundary
add_pdn_connect -grid top -layers [list Metal1 $strap_layer]
add_pdn_connect -grid top -layers [list $strap_layer $supply_layer]

# Partitions
# Their TopMetal1 straps are their supply pins, joined where TopMetal2 crosses.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list $strap_layer $supply_layer]

pdngen

# PLL supplies
# AVDD and AVSS run straight south from the PLL's TopMetal2 pins to pins of
# their own on the die edge, as wide as the PLL pins. The width must carry
# the PLL's current within the technology's DC current density.
set tech_file [open $kit_platform/lef/sg13g2_tech.lef]
set tech_text [read $tech_file]
close $tech_file
if {![regexp "LAYER $supply_layer\\s.*?DCCURRENTDENSITY AVERAGE (\[0-9.\]+) ;" $tech_text -> current_density]} {
  error "no DC current density for $supply_layer in the technology LEF"
}
set pll [$block findInst $pll_instance]
set layer [[ord::get_db_tech] findLayer $supply_layer]
foreach net_name $analog_nets {
  set net [$block findNet $net_name]
  set type [$net getSigType]
  set pin_box ""
  foreach mpin [[[$pll getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq $supply_layer} {
        set pin_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$pin_box eq ""} {
    error "$pll_instance has no $supply_layer pin $net_name"
  }
  set origin [$pll getOrigin]
  lassign $pin_box x0 y0 x1 y1
  set x0 [expr {$x0 + [lindex $origin 0]}]
  set x1 [expr {$x1 + [lindex $origin 0]}]
  set y1 [expr {$y1 + [lindex $origin 1]}]
  set width [expr {($x1 - $x0) / double($dbu)}]
  set needed [expr {$analog_current_ma / $current_density}]
  if {$width < $needed} {
    error [format "%s strap %.2f um wide carries less than %.1f mA (needs %.3f um)" \
      $net_name $width $analog_current_ma $needed]
  }

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer $x0 0 $x1 $y1 STRIPE
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 0 $x1 [expr {min($y1, round($width * $dbu))}]
  $bpin setPlacementStatus FIRM
  puts [format "%s: %.2f um strap from the south edge to %s, %.1f mA allowed" $net_name $width \
    $pll_instance [expr {$width * $current_density}]]
}

foreach net [concat VDD VSS $analog_nets] {
  check_power_grid -net $net -error_file $stage/grid_$net.rpt
}

write_db  $stage/$design.odb
write_def $stage/$design.def
