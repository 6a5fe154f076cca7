# Partition power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps as pins
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design $::env(FLOW_DESIGN)
set stage  $::env(FLOW_DIR)/pdn
file mkdir $stage

source $flow_common/kit.tcl
read_db $::env(FLOW_DIR)/floorplan/$design.odb
source $flow_common/supplies.tcl

# Core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid
# Horizontal Metal5 straps cross the SRAMs' upright Metal4 supply pins and
# carry them up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage/grid_$net.rpt
}

write_db  $stage/$design.odb
write_def $stage/$design.def
