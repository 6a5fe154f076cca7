# Partition floorplan: outline, SRAM row, pins and scan flops
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/floorplan
set sdc_file $::env(FLOW_SDC)
file mkdir $stage

source $flow_common/kit.tcl
read_verilog $::env(FLOW_DIR)/synth/$design.v
link_design $design
source $flow_common/constraints.tcl

# Outline
set core_ur_x [expr {$die_width - $core_margin}]
set core_ur_y [expr {$die_height - $core_margin}]
initialize_floorplan -site $core_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_ur_x $core_ur_y]
source $flow_common/tracks.tcl
source $flow_common/parasitics.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# SRAM row
# The SRAMs stand flush with the north core edge, unrotated so that their
# pins face south into their channel's logic.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_channel_pattern [$inst getName] -> channel]} {
    error "no channel number in SRAM [$inst getName]"
  }
  lappend srams [list $channel $inst]
}
if {[llength $srams] != $sram_channels} {
  error "found [llength $srams] SRAMs of $sram_master, expected $sram_channels"
}
set srams [lsort -integer -index 0 $srams]

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set sram_y [expr {round(($core_ury - $sram_height) * 200) / 200.0}]

set position 0
foreach entry $srams {
  lassign $entry channel inst
  set x [expr {$core_llx + $position * ($sram_width + $sram_gap)}]
  set x [expr {round($x * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] \
    -orientation $sram_orientation -exact
  $inst setPlacementStatus FIRM
  puts "SRAM channel $channel: [$inst getName] at $x $sram_y"
  incr position
}
set sram_bottom $sram_y

# Rows around the SRAMs
# The halo leaves no row in the 10 um channels between SRAMs, and the mouth
# band below them is kept half empty for the routes into their pins.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  create_blockage -region [list $x0 [expr {$sram_bottom - $sram_mouth_depth}] $x1 $sram_bottom] \
    -max_density $sram_mouth_density
}

# Pins
# Every signal pin keeps its edge and its order along it from release 1.1,
# so that the top's channels and routes keep theirs.
source $flow_common/pin_table.tcl
place_pin_table [file join [file dirname [file normalize [info script]]] pins.tsv] \
  $pin_table_outline [list $die_width $die_height]

# Scan flops
source $flow_common/scan_swap.tcl

write_db  $stage/$design.odb
write_def $stage/$design.def
