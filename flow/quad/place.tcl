# Partition placement: global placement, scan chains, buffer trees and reports
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/place
set sdc_file $::env(FLOW_SDC)
file mkdir $stage

source $flow_common/kit.tcl
read_db $::env(FLOW_DIR)/pdn/$design.odb
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
set block [ord::get_db_block]

# First placement, from the channel seed
source $flow_common/channel_seed.tcl
if {$place_timing_driven} {
  global_placement -skip_initial_place -timing_driven -density $place_density
} else {
  global_placement -skip_initial_place -density $place_density
}

# Memory self-test
# The placer pulls the controller towards the four local stages and each
# stage towards the controller. The controller's named cells are moved into
# the east end, in the order that they took, and each stage's into its band
# below its SRAM's BIST pins, squeezed in height where deeper. They are held
# there while the rest is placed again around the scan chains.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set held {}
set controller {}
foreach inst [$block getInsts] {
  foreach pattern $east_end_patterns {
    if {![$inst isFixed] && [string match $pattern [$inst getName]]} {
      lappend controller $inst
      break
    }
  }
}
if {[llength $controller] > 0} {
  set east_x [expr {[$core xMax] - round(($east_end_width - $east_end_margin) * $dbu)}]
  set lefts [lmap inst $controller {[$inst getBBox] xMin}]
  set west [tcl::mathfunc::min {*}$lefts]
  set span [expr {max([tcl::mathfunc::max {*}$lefts] - $west, 1)}]
  foreach inst $controller {
    set box [$inst getBBox]
    set room [expr {[$core xMax] - $east_x - [$box dx]}]
    $inst setLocation [expr {$east_x + round(double([$box xMin] - $west) / $span * $room)}] [$box yMin]
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "placement: [llength $controller] cells of the self-test controller held in the east end"

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  regexp $sram_channel_pattern [$sram getName] -> channel
  set sram_box [$sram getBBox]
  set pin_y [$sram_box yMax]
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match $sram_bist_pins $pin] && $pin ne $sram_bist_clock_pin} {
      set pin_y [expr {min($pin_y, [[$iterm getBBox] yMin])}]
    }
  }
  set band_y [expr {$pin_y - round($mbist_stage_depth * $dbu)}]
  set ceiling [expr {[$sram_box yMin] - round($macro_halo_y * $dbu)}]
  set stage_cells {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [string match [format $mbist_stage_pattern $channel] [$inst getName]]} {
      lappend stage_cells $inst
    }
  }
  if {[llength $stage_cells] == 0} {
    puts "placement: no cells of the self-test stage of channel $channel"
    continue
  }
  set deepest [tcl::mathfunc::min {*}[lmap inst $stage_cells {[$inst getBBox] yMin}]]
  set squeeze [expr {$deepest < $band_y ? double($pin_y - $band_y) / ($pin_y - $deepest) : 1.0}]
  foreach inst $stage_cells {
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$sram_box xMin]), [$sram_box xMax] - [$box dx])}]
    set y [expr {min($pin_y - round($squeeze * ($pin_y - [$box yMin])), $ceiling - [$box dy])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts [format "placement: %d cells of the self-test stage of channel %s held within %.0f um below its BIST pins" \
    [llength $stage_cells] $channel $mbist_stage_depth]
}

# Scan chains, then placement again around the new nets
set chain_list $stage/scan_chains.txt
source $flow_common/scan_stitch.tcl
global_placement -incremental -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Spare groups
# They spread over the logic below the SRAMs, from the west edge to the port
# registers at the east end, on the partition's clock. The mouth band under
# the SRAMs is left to the routes into their pins.
source $flow_common/spares.tcl
set keepouts [spare_keepouts $macro_halo_x $macro_halo_y $strap_layer]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set logic_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_top [expr {min($logic_top, [[$inst getBBox] yMin])}]
  }
}
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {$logic_top / double($dbu) - $macro_halo_y - $sram_mouth_depth}]
set spare_clock [[$block findBTerm $clock_port] getNet]
set index 0
for {set row 0} {$row < $spare_group_rows} {incr row} {
  for {set column 0} {$column < $spare_group_columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $spare_group_columns}]
    set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $spare_group_rows}]
    spare_group [format spare_%02d $index] $x $y $spare_clock keepouts
    incr index
  }
}

# Buffer trees
# The shift enable reaches every scan flop. Its port is under case analysis
# in the functional constraints, so it gets a root buffer by hand, and the
# library's fanout limit then builds the tree below it.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
insert_buffer -buffer_cell $scan_enable_buffer -net [$scan_enable_net getName] \
  -buffer_name scan_enable_root -net_name scan_enable_tree
estimate_parasitics -placement
repair_design -case_ports
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt

# Reports
estimate_parasitics -placement
source $flow_common/reports.tcl

write_db      $stage/$design.odb
write_def     $stage/$design.def
write_verilog $stage/$design.v
