# Top floorplan: partition column, PLL, clock root, plain areas, pins and scan flops
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/floorplan
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit.tcl
source $flow_common/top_views.tcl
source $flow_common/top_queries.tcl
read_verilog $::env(FLOW_DIR)/synth/$design.v
link_design $design

# Outline
set core_ur_x [expr {$die_width - $core_margin}]
set core_ur_y [expr {$die_height - $core_margin}]
initialize_floorplan -site $core_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_ur_x $core_ur_y]
source $flow_common/tracks.tcl
source $flow_common/parasitics.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-9)}]
  } else {
    set steps [expr {floor($steps + 1e-9)}]
  }
  return [expr {round($steps * $grid * 1000) / 1000.0}]
}

# Partition column
# u_quad0 stands lowest, the partition's size from its abstract.
set partition [$db findMaster $partition_master]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set column_x [snap [expr {$west_margin + $west_gap}] $macro_grid_x up]
set partition_boxes {}
foreach name $partition_instances y [partition_rows $partition_height] {
  place_macro -macro_name $name -location [list $column_x $y] -orientation $macro_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "partition %s at %.2f %.2f" $name $column_x $y]
  lappend partition_boxes [list $column_x $y [expr {$column_x + $partition_width}] [expr {$y + $partition_height}]]
}
set column_top [lindex $partition_boxes end 3]
set column_east [expr {$column_x + $partition_width}]
set north_margin [expr {$die_height - $column_top}]
if {$north_margin < $north_margin_min} {
  error [format "partition column ends at %.2f, leaving %.2f um of north margin (least %.1f)" \
    $column_top $north_margin $north_margin_min]
}
set east_column_x [expr {$die_width - $east_column_width}]
if {$column_east > $east_column_x} {
  error [format "partition column reaches x %.2f, into the east column at %.2f" $column_east $east_column_x]
}

# PLL
# The ring just fits between the die corner and the macro.
set pll_x [snap $pll_ring $pll_grid_x up]
set pll_y [snap $pll_ring $macro_grid_y up]
place_macro -macro_name $pll_instance -location [list $pll_x $pll_y] -orientation $macro_orientation -exact
set pll [$block findInst $pll_instance]
$pll setPlacementStatus FIRM
set pll_box [$pll getBBox]
set ring_box [list [expr {max(0.0, [$pll_box xMin] / double($dbu) - $pll_ring)}] \
                   [expr {max(0.0, [$pll_box yMin] / double($dbu) - $pll_ring)}] \
                   [expr {[$pll_box xMax] / double($dbu) + $pll_ring}] \
                   [expr {[$pll_box yMax] / double($dbu) + $pll_ring}]]
create_blockage -region $ring_box
foreach layer_name $pll_ring_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    {*}[lmap value $ring_box {expr {round($value * $dbu)}}]
}
puts [format "PLL at %.2f %.2f, cells kept out of %.2f %.2f %.2f %.2f" $pll_x $pll_y {*}$ring_box]

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rows through the ring are cut back to its edges, so that no rail runs there
lassign [lmap value $ring_box {expr {round($value * $dbu)}}] ring_x0 ring_y0 ring_x1 ring_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ring_y0 || [$box yMin] >= $ring_y1
      || [$box xMax] <= $ring_x0 || [$box xMin] >= $ring_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set count [$row getSiteCount]
  lassign [$row getOrigin] row_x row_y
  odb::dbRow_destroy $row
  set west_sites [expr {($ring_x0 - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set first [expr {($ring_x1 - $row_x + $site_width - 1) / $site_width}]
  if {$count - $first > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $first * $site_width}] $row_y \
      $orient HORIZONTAL [expr {$count - $first}] $site_width
  }
}

# Clock root
# The bypass mux takes the PLL output, so it stands in the first row above
# the ring, straight above the PLL's clock pin.
set clock_root [clock_root_cell $pll $pll_clock_pin]
set clock_pin_x [expr {[lindex [[$pll findITerm $pll_clock_pin] getAvgXY] 1] / double($dbu)}]
set root_row ""
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set row_y [lindex $origin 1]
  set row_box [$row getBBox]
  if {$row_y >= round([lindex $ring_box 3] * $dbu) && [$row_box xMin] <= $clock_pin_x * $dbu
      && [$row_box xMax] >= $clock_pin_x * $dbu
      && ($root_row eq "" || $row_y < [lindex [$root_row getOrigin] 1])} {
    set root_row $row
  }
}
if {$root_row eq ""} {
  error "no row above the PLL ring for the clock root"
}
set site_width [[$root_row getSite] getWidth]
set row_x [lindex [$root_row getOrigin] 0]
set root_width [[$clock_root getMaster] getWidth]
set root_x [expr {$row_x + round(($clock_pin_x * $dbu - $root_width / 2.0 - $row_x) / $site_width) * $site_width}]
$clock_root setOrient [$root_row getOrient]
$clock_root setLocation $root_x [lindex [$root_row getOrigin] 1]
$clock_root setPlacementStatus FIRM
puts [format "clock root %s at %.2f %.2f" [$clock_root getName] [expr {$root_x / double($dbu)}] \
  [expr {[lindex [$root_row getOrigin] 1] / double($dbu)}]]

# Scan flops
# The swap builds every flop again, so it runs before the constraints name them.
source $flow_common/scan_swap.tcl
source $flow_common/constraints.tcl

# PLL control
# The registers that drive the PLL's pins, and the synchronizers that take
# its lock, are fenced beside its ring, so that those wires stay short.
# Nothing else may enter the fence.
set controls {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getName] eq $pll_clock_pin} {
    continue
  }
  if {[$iterm isInputSignal]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm SCD] ne "NULL"} {
      lappend controls [$driver getInst]
    }
    continue
  }
  foreach load [$net getITerms] {
    set reader [$load getInst]
    if {[$load isInputSignal] && [$reader findITerm SCD] ne "NULL"} {
      lappend controls $reader
      foreach next [[[$reader findITerm Q] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D"} {
          lappend controls [$next getInst]
        }
      }
    }
  }
}
set control_box [list [lindex $ring_box 2] [expr {[$core yMin] / double($dbu)}] \
  [expr {[lindex $ring_box 2] + $pll_control_width}] [lindex $ring_box 3]]
set region [odb::dbRegion_create $block pll_control]
odb::dbBox_create $region {*}[lmap value $control_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region pll_control]
foreach inst [lsort -unique $controls] {
  $group addInst $inst
}
puts [format "PLL control: %d registers fenced in %.2f %.2f %.2f %.2f" [llength [lsort -unique $controls]] {*}$control_box]

# Plain areas
# Between the margins above the south strip, and in the strip east of the
# clock logic beside the PLL, hard blockages keep every cell out. Soft ones
# let global placement spill gates of the long nets into them.
set column_bottom [lindex $partition_boxes 0 1]
create_blockage -region [list $west_margin $column_bottom $east_column_x $core_uy]
create_blockage -region [list [expr {[lindex $ring_box 2] + $clock_logic_width}] 0 $east_column_x $column_bottom]

# Pins
# Every signal pin keeps its edge and its order along it from release 1.1.
# A sample pin moves with its partition, so that it stays at the height of
# the partition's pin, and the other pins move with their edge.
source $flow_common/pin_table.tcl
set old_height [lindex $partition_pin_outline 1]
set west_bands {}
foreach old_y [partition_rows $old_height] new_y [partition_rows $partition_height] {
  lappend west_bands [list $old_y [expr {$old_y + $old_height}] [expr {$new_y - $old_y}]]
}
place_pin_table [file join [file dirname [file normalize [info script]]] pins.tsv] \
  $pin_table_outline [list $die_width $die_height] $west_bands

write_db  $stage/$design.odb
write_def $stage/$design.def
