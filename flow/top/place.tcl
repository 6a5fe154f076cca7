# Top placement: global placement, scan chains, shift enable tree and reports
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/place
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit.tcl
source $flow_common/top_views.tcl
read_db $::env(FLOW_DIR)/pdn/$design.odb
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
set block [ord::get_db_block]

# Tie cells
# Synthesis gives every flop of the top without a reset one tie cell, from
# the register port at the north end to the clock logic beside the PLL.
# Placement and repair had buffered that constant across 2.2 mm, with a
# buf_2 on the last 2.2 mm (3.3 ns of slew). Each load gets a tie cell of its
# own before the first placement, which then puts it beside its load.
# The revision pairs are left out, since each bit's tie-low must stay beside
# its tie-high for a metal-only change.
foreach inst [$block getInsts] {
  if {[string match $revision_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_tie_fanout -separation $tie_separation

# First placement
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# North units
# The placer pulls the register port, bank and sequencer towards the
# partitions' east pins, well south of their own pins on the north edge.
# Their named cells are moved into the north end of the east column, in the
# order that they took, and held there while the rest is placed again. They
# go no lower than a quarter of the way up the north end, which is left to
# their logic, so that a unit never ends on its southern edge.
set north_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getGroup] ne "NULL"} {
    continue
  }
  foreach pattern $north_unit_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend north_cells $inst
      break
    }
  }
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set heights [lmap inst $north_cells {[$inst getBBox] yMin}]
set lowest  [tcl::mathfunc::min {*}$heights]
set span    [expr {max([tcl::mathfunc::max {*}$heights] - $lowest, 1)}]
set north_x [expr {round(($die_width - $east_column_width) * $dbu)}]
set north_y [expr {round(($die_height - 0.75 * $north_unit_height) * $dbu)}]
foreach inst $north_cells {
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $north_x), [$core xMax] - [$box dx])}]
  set y [expr {$north_y + round(double([$box yMin] - $lowest) / $span * ([$core yMax] - [$box dy] - $north_y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
if {$place_timing_driven} {
  global_placement -incremental -timing_driven -density $place_density
} else {
  global_placement -incremental -density $place_density
}
foreach inst $north_cells {
  $inst setPlacementStatus PLACED
}
puts "placement: [llength $north_cells] cells of the north units held in the north end"

# Cells out of their areas
# Global placement leaves a few gates of the long nets between the register
# port and the PLL, or a readout register, outside their areas.
source $flow_common/top_areas.tcl
puts "placement: [move_into_areas] cells moved into their areas"

# Scan chains
# Placement is not run again around the chains: the chains that reach the
# west margin would pull its input registers away from their pins.
set chain_list $stage/scan_chains.txt
source $flow_common/top_scan_stitch.tcl

# Metal revision
# The tie pairs of the revision bits stand in two rows beside the register
# port's read multiplexer, each bit's tie-high abutting its tie-low.
source $flow_common/spares.tcl
source $flow_common/top_queries.tcl
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[string match $revision_pattern [$inst getName]]
      && [regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict lappend pairs $bit $inst
  }
}
set load_x 0.0
set load_y 0.0
set loads 0
dict for {bit cells} $pairs {
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set load_x [expr {$load_x + $x}]
          set load_y [expr {$load_y + $y}]
          incr loads
        }
      }
    }
  }
}
if {[dict size $pairs] != $revision_bits || $loads == 0} {
  error "found [dict size $pairs] revision pairs with $loads loads, expected $revision_bits pairs"
}
set pair_rows {}
for {set row 0} {$row < $revision_bits / $revision_pairs_per_row} {incr row} {
  set cells {}
  for {set bit [expr {$row * $revision_pairs_per_row}]} {$bit < ($row + 1) * $revision_pairs_per_row} {incr bit} {
    foreach name [lsort [lmap inst [dict get $pairs $bit] {$inst getName}]] {
      lappend cells [$block findInst $name]
    }
  }
  lappend pair_rows $cells
}
set widths [lmap cells $pair_rows {tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]}]
set keepouts [spare_keepouts $macro_halo_x $macro_halo_y $strap_layer]
lassign [spare_site [expr {$load_x / $loads / $dbu}] [expr {$load_y / $loads / $dbu}] $widths $keepouts] x y
foreach cells $pair_rows row [spare_site_rows $x $y $widths] {
  set cell_x $x
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr cell_x [[$inst getMaster] getWidth]
  }
}
puts [format "revision pairs at %.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Spare groups
# One every so often up the east column, one in the west margin at each
# partition's input band, two in the clock logic beside the PLL control
# fence (clk and reg_clk), and one on reg_clk beside the register port's
# registers in the north end.
set keepouts [spare_keepouts $macro_halo_x $macro_halo_y $strap_layer]
set main_clock [output_net [clock_root_cell [$block findInst $pll_instance] $pll_clock_pin]]
set register_clock [[$block findBTerm $scan_register_clock_port] getNet]
set targets {}

# The east column's groups spread evenly over the core's height, one for
# every spare_east_pitch of it, so that the registers at either end of a
# taller die stay as near to a group as those between groups.
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set x [expr {$die_width - $east_column_width / 2}]
set east_groups [expr {int(($core_y1 - $core_y0) / $spare_east_pitch)}]
set spacing [expr {($core_y1 - $core_y0) / $east_groups}]
for {set group 0} {$group < $east_groups} {incr group} {
  lappend targets $x [expr {$core_y0 + ($group + 0.5) * $spacing}] $main_clock
}

set west_targets {}
set x [expr {([$core xMin] / double($dbu) + $west_margin) / 2}]
foreach name $partition_instances {
  set height [pin_height [$block findInst $name] $partition_sample_pins]
  lappend west_targets $x [expr {$height + $spare_west_offset}] $main_clock
}

set fence [lindex [[$block findRegion pll_control] getBoundaries] 0]
set x [expr {[$fence xMax] / double($dbu) + $spare_fence_offset}]
set y [expr {([$fence yMin] + [$fence yMax]) / 2.0 / $dbu}]
lappend targets $x [expr {$y + $spare_fence_pitch / 2}] $main_clock
lappend targets $x [expr {$y - $spare_fence_pitch / 2}] $register_clock

set north {}
foreach iterm [$register_clock getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {[$iterm isInputSignal] && $y > [$core yMax] / 2} {
    lappend north [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set middle [expr {[llength $north] / 2}]
lappend targets [lindex [lsort -real -index 0 $north] $middle 0] \
  [lindex [lsort -real -index 1 $north] $middle 1] $register_clock

set index 0
foreach {x y clock} $targets {
  spare_group [format spare_%02d $index] $x $y $clock keepouts
  incr index
}

# The west margin is 30 um wide with a strap at 17.9 um, and a spare flop
# (16.8 um) fits on neither side of it, so its groups stand across the strap.
set west_keepouts [spare_keepouts $macro_halo_x $macro_halo_y ""]
foreach {x y clock} $west_targets {
  spare_group [format spare_%02d $index] $x $y $clock west_keepouts
  incr index
}

# Shift enable tree
# The port is under case analysis in the functional constraints, so it gets
# a root buffer by hand, and the library's fanout limit builds the rest.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
insert_buffer -buffer_cell $scan_enable_buffer -net [$scan_enable_net getName] \
  -buffer_name scan_enable_root -net_name scan_enable_tree
estimate_parasitics -placement
repair_design -case_ports
source $flow_common/supplies.tcl
detailed_placement

# Setup repair
# Synthesis builds for area and leaves sizing to the layout, so the placed
# top is sized and buffered for setup before it is judged. Logic and cell
# places stay as they are.
estimate_parasitics -placement
puts [format "setup before repair: WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup -setup_margin $place_setup_margin -skip_cell_moves -skip_pin_swap
puts "repair: [move_into_areas] cells moved into their areas"
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt

# Reports
estimate_parasitics -placement
source $flow_common/top_reports.tcl

write_db      $stage/$design.odb
write_def     $stage/$design.def
write_verilog $stage/$design.v
