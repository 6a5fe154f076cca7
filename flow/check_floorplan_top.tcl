# Placed top against its floorplan, grid and scan targets
source $::env(FLOW_SETTINGS)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
  if {$ok} {
    puts [format "pass  %-26s %s" $item $detail]
  } else {
    puts [format "FAIL  %-26s %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

source flow/wire_shapes.tcl

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# Outline
set ratio [expr {$die_h / $die_w}]
result [expr {$ratio >= $outline_ratio_min && $ratio <= $outline_ratio_max}] "outline" \
  [format "%.0f x %.0f um, 1:%.2f (%.2f to %.2f)" $die_w $die_h $ratio $outline_ratio_min $outline_ratio_max]

# Partition column
set partitions {}
foreach name $partition_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result 0 "partition $name" "missing"
    continue
  }
  lappend partitions $inst
  result [expr {[$inst getOrient] eq $macro_orientation && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "partition $name" "[$inst getOrient] [$inst getPlacementStatus], planned $macro_orientation and fixed"
}
set column_x [lsort -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
result [expr {[llength $column_x] == 1}] "partition column" \
  "west edges at [lmap x $column_x {format %.2f [um $x]}] um"
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  if {$previous eq ""} {
    result [expr {[um [$box yMin]] >= $south_strip - $macro_grid_y}] "south strip" \
      [format "%s starts at %.2f um (strip %.0f)" [$inst getName] [um [$box yMin]] $south_strip]
  } else {
    set gap [um [expr {[$box yMin] - [$previous yMax]}]]
    result [expr {$gap > 0 && $gap <= $channel_max}] "channel below [$inst getName]" \
      [format "%.2f um (at most %.0f)" $gap $channel_max]
  }
  set previous $box
}
if {$previous ne ""} {
  set north [um [expr {[$die yMax] - [$previous yMax]}]]
  result [expr {$north >= $north_margin_min}] "north margin" [format "%.2f um (at least %.0f)" $north $north_margin_min]
  set west [um [expr {[lindex $column_x 0] - [$die xMin]}]]
  result [expr {$west >= $west_margin}] "west margin" [format "%.2f um to the partitions (at least %.0f)" $west $west_margin]
  set east [um [expr {[$die xMax] - [$previous xMax]}]]
  result [expr {$east >= $east_column_width}] "east column" [format "%.2f um east of the partitions (at least %.0f)" $east $east_column_width]
}

# PLL and its ring
set pll [$block findInst $pll_instance]
set pll_box [box_of [$pll getBBox]]
set ring [list [expr {[lindex $pll_box 0] - round($pll_ring * $dbu)}] [expr {[lindex $pll_box 1] - round($pll_ring * $dbu)}] \
               [expr {[lindex $pll_box 2] + round($pll_ring * $dbu)}] [expr {[lindex $pll_box 3] + round($pll_ring * $dbu)}]]
set pll_x [um [lindex $pll_box 0]]
set on_grid [expr {abs($pll_x / $pll_grid_x - round($pll_x / $pll_grid_x)) < 1e-6}]
result [expr {[$pll getOrient] eq $macro_orientation && [$pll getPlacementStatus] in {FIRM LOCKED} && $on_grid}] \
  "PLL placement" [format "%s %s at %.2f %.2f, x on the %.2f um grid" [$pll getOrient] [$pll getPlacementStatus] \
  $pll_x [um [lindex $pll_box 1]] $pll_grid_x]
result [expr {[lindex $ring 0] >= [$die xMin] && [lindex $ring 1] >= [$die yMin]
              && [um [lindex $ring 0]] < $pll_grid_x && [um [lindex $ring 1]] < $macro_grid_y * 2}] \
  "PLL corner" [format "ring from %.2f %.2f, in the south-west corner" [um [lindex $ring 0]] [um [lindex $ring 1]]]

set covered 0
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]
      && [lindex $box 0] <= [lindex $ring 0] && [lindex $box 1] <= [lindex $ring 1]
      && [lindex $box 2] >= [lindex $ring 2] && [lindex $box 3] >= [lindex $ring 3]} {
    set covered 1
  }
}
result $covered "PLL ring blockage" "a hard placement blockage covers the PLL and its $pll_ring um ring"

set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [overlaps [box_of [$inst getBBox]] $ring]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] "PLL keep-out" \
  "[llength $intruders] cells within $pll_ring um of the PLL [lrange $intruders 0 4]"

# Nets over the PLL
# The PLL's own nets are left out, because its obstructions let them in only
# at their pins. Routed wires count once the layout has them.
set pll_nets {}
foreach iterm [$pll getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend pll_nets [$iterm getNet]
  }
}
# The supply straps on the ring's blocked layers must also stop short of it.
set crossing {}
set strapped {}
set routed 0
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layer ""
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      lappend shapes [list [box_of $sbox] $layer]
    }
  }
  foreach shape [wire_shapes $net] {
    lappend shapes [list [lindex $shape 1] ""]
    incr routed
  }
  if {$net in $pll_nets} {
    continue
  }
  foreach shape $shapes {
    lassign $shape box layer
    if {[overlaps $box $pll_box]} {
      lappend crossing [$net getName]
      break
    }
    if {[overlaps $box $ring] && $layer in $pll_ring_layers} {
      lappend strapped "[$net getName] on $layer"
      break
    }
  }
}
result [expr {[llength $crossing] == 0}] "nets over the PLL" \
  "[llength $crossing] foreign nets, $routed routed wire shapes read [lrange $crossing 0 4]"
result [expr {[llength $strapped] == 0}] "straps off the ring" \
  "[llength $strapped] nets on $pll_ring_layers within the ring [lrange $strapped 0 4]"

# Clock root beside the PLL
set root ""
set clock_net [[$pll findITerm $pll_clock_pin] getNet]
if {$clock_net ne "NULL"} {
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $pll} {
      set root [$iterm getInst]
    }
  }
}
if {$root eq ""} {
  result 0 "clock root" "nothing takes the PLL's $pll_clock_pin"
} else {
  set box [box_of [$root getBBox]]
  set distance [um [expr {max([lindex $ring 0] - [lindex $box 2], [lindex $box 0] - [lindex $ring 2], 0)
                         + max([lindex $ring 1] - [lindex $box 3], [lindex $box 1] - [lindex $ring 3], 0)}]]
  result [expr {$distance <= $pll_ring}] "clock root" \
    [format "%s %.1f um from the ring" [$root getName] $distance]
}

# Loads that a net reaches through repeaters
# Timing repair in the routed top buffers the input ports and puts delay
# cells into the sample and scan paths, so delay cells count as repeaters.
set repeater_pattern {^sg13g2_(buf|inv|dlygate4sd\d)_}
proc loads_beyond {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $::repeater_pattern [[$inst getMaster] getName] -> kind]} {
        lappend nets [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc partition_pin_beyond {net} {
  foreach iterm [loads_beyond $net] {
    if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
      return $iterm
    }
  }
  return ""
}

# Logic in its areas
# Input registers west of the partitions and near the partition pin that
# they feed, the register port, bank, sequencer and readout in the east
# column, but for the register port's PLL registers beside the PLL, and only
# repeaters in the plain areas.
set column_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set east_x [expr {[$die xMax] - round($east_column_width * $dbu)}]
set clock_east [expr {[lindex $ring 2] + round($clock_logic_width * $dbu)}]
set pll_control {}
foreach region [$block getRegions] {
  if {[$region getName] eq "pll_control"} {
    foreach group [$region getGroups] {
      lappend pll_control {*}[$group getInsts]
    }
  }
}
set misplaced [dict create]
set plain_logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [$inst getName]
  foreach pattern $west_margin_patterns {
    if {[string match $pattern $name]} {
      set far [partition_pin_beyond [[$inst findITerm Q] getNet]]
      if {$x >= [lindex $column_x 0] || $far eq ""
          || abs($y - [lindex [$far getAvgXY] 2]) > round($input_register_reach * $dbu)} {
        dict lappend misplaced "west margin" $name
      }
    }
  }
  set in_clock [expr {$x < $clock_east && $y < $column_bottom}]
  foreach pattern $east_column_patterns {
    if {[string match $pattern $name] && $x < $east_x} {
      set beside 0
      foreach side $pll_side_patterns {
        if {[string match $side $name] && $in_clock} {
          set beside 1
        }
      }
      if {!$beside} {
        dict lappend misplaced "east column" $name
      }
    }
  }
  set in_margin [expr {$x < round($west_margin * $dbu) && $y >= $column_bottom}]
  set repeater [regexp $repeater_pattern [$master getName]]
  if {!$in_margin && !$in_clock && $x < $east_x && !$repeater} {
    lappend plain_logic $name
  }
}
set names [expr {[dict exists $misplaced "west margin"] ? [dict get $misplaced "west margin"] : {}}]
result [expr {[llength $names] == 0}] "input registers" \
  [format "%d not west of the partitions within %.0f um of their pin %s" [llength $names] \
    $input_register_reach [lrange $names 0 2]]
set names [expr {[dict exists $misplaced "east column"] ? [dict get $misplaced "east column"] : {}}]
result [expr {[llength $names] == 0}] "registers in east column" "[llength $names] outside [lrange $names 0 2]"

# North units under their pins
# Half of each unit's registers, those fenced beside the PLL aside, lie in
# the north end of the east column.
set north_y [expr {[$die yMax] - round($north_unit_height * $dbu)}]
foreach pattern $north_unit_patterns {
  set heights {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && $inst ni $pll_control} {
      lappend heights [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    }
  }
  set unit [lindex [split $pattern .] 0]
  if {[llength $heights] == 0} {
    result 0 "north end $unit" "no registers found"
    continue
  }
  set median [lindex [lsort -integer $heights] [expr {[llength $heights] / 2}]]
  result [expr {$median >= $north_y}] "north end $unit" \
    [format "median y %.0f um (north end from %.0f)" [um $median] [um $north_y]]
}
result [expr {[llength $plain_logic] == 0}] "plain areas" \
  "[llength $plain_logic] cells other than buffers [lrange $plain_logic 0 2]"
result [expr {[llength $pll_control] > 0}] "PLL control fence" \
  "[llength $pll_control] cells beside the PLL: its control registers, lock synchronizers and their buffers"

# Utilization of the top's own rows: east column, west margin, clock logic
set own_boxes [list [list $east_x [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] $column_bottom [expr {round($west_margin * $dbu)}] [$core yMax]] \
  [list [$core xMin] [$core yMin] $clock_east $column_bottom]]
set rows 0.0
foreach row [$block getRows] {
  set row_box [box_of [$row getBBox]]
  foreach box $own_boxes {
    set dx [expr {min([lindex $box 2], [lindex $row_box 2]) - max([lindex $box 0], [lindex $row_box 0])}]
    set dy [expr {min([lindex $box 3], [lindex $row_box 3]) - max([lindex $box 1], [lindex $row_box 1])}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + [um $dx] * [um $dy]}]
    }
  }
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $rows}]
result [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] "utilization" \
  [format "%.1f %% of the top's rows (band %.0f to %.0f %%)" $utilization $utilization_min $utilization_max]

# Pins by edge
proc bits_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {$name eq $pattern || [string match "$pattern\\\[*" $name]} {
        lappend names $name
      }
    }
  }
  return $names
}
set layer_names [lmap layer [$tech getLayers] {$layer getName}]
set top_signal_index [lsearch -exact $layer_names $top_signal_layer]
set wrong_side {}
set wrong_layer {}
set sides {}
foreach {edge patterns} [list west $west_pins east $east_pins north $north_pins south $south_pins] {
  foreach name [bits_of $patterns] {
    dict set sides $name $edge
  }
}
foreach net_name $analog_nets {
  dict set sides $net_name south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} && $name ni $analog_nets} {
    continue
  }
  if {![dict exists $sides $name]} {
    lappend wrong_side "$name has no edge"
    continue
  }
  set box [$bterm getBBox]
  set ok [dict get {west 0 east 0 north 0 south 0} [dict get $sides $name]]
  switch [dict get $sides $name] {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$ok} {
    lappend wrong_side "$name off the [dict get $sides $name] edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$name in $analog_nets} {
        if {$layer ne $top_supply_layer} {
          lappend wrong_layer "$name on $layer"
        }
      } elseif {[lsearch -exact $layer_names $layer] > $top_signal_index} {
        lappend wrong_layer "$name on $layer"
      }
    }
  }
}
result [expr {[llength $wrong_side] == 0}] "pin sides" \
  "[dict size $sides] pins on their edges [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] "pin layers" \
  "signals up to $top_signal_layer, $analog_nets on $top_supply_layer [lrange $wrong_layer 0 4]"

# Each sample bit enters at the height of the partition pin behind its register
set off_height {}
foreach name [bits_of [lindex $west_pins 0]] {
  set bterm [$block findBTerm $name]
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set target ""
  foreach load [loads_beyond [$bterm getNet]] {
    set q [[$load getInst] findITerm Q]
    if {$q ne "NULL"} {
      set far [partition_pin_beyond [$q getNet]]
      if {$far ne ""} {
        set target [lindex [$far getAvgXY] 2]
      }
    }
  }
  if {$target eq "" || abs($target - $pin_y) > round(2 * $dbu)} {
    lappend off_height $name
  }
}
result [expr {[llength $off_height] == 0}] "sample pin heights" \
  "[llength $off_height] bits away from their partition pin [lrange $off_height 0 2]"

# Routing layers
result [expr {[lindex $signal_layers end] eq $top_signal_layer}] "signal layers" \
  "[join $signal_layers -], limit $top_signal_layer"
set high_wires {}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    foreach shape [wire_shapes $net] {
      if {[lsearch -exact $layer_names [lindex $shape 0]] > $top_signal_index} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend supply_layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {[llength $high_wires] == 0}] "signal wires" "none above $top_signal_layer [lrange $high_wires 0 4]"
set highest [lindex [lsort -integer [lmap layer $supply_layers {lsearch -exact $layer_names $layer}]] end]
result [expr {[lindex $layer_names $highest] eq $top_supply_layer}] "supply layers" \
  "$supply_layers, top $top_supply_layer"

# TopMetal2 wide-line spacing
# Two lines must stand the wide spacing apart where either is wider than the
# wide width and they run side by side for longer than the run length.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $supply_layer} {
        lappend shapes [list [$net getName] {*}[box_of $sbox]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          lappend shapes [list [$net getName] {*}[box_of $box]]
        }
      }
    }
  }
}
set wide [expr {round($wide_line_width * $dbu)}]
set run_limit [expr {round($wide_line_run * $dbu)}]
set needed [expr {round($wide_line_spacing * $dbu)}]
set too_close {}
set shorts {}
set closest ""
set nearest ""
set least_spacing [[$tech findLayer $supply_layer] getSpacing]
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
  set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_overlap >= 0 && $y_overlap >= 0} {
      if {$net_a ne $net_b} {
        lappend shorts "$net_a $net_b at [um $ax0] [um $ay0]"
      }
      continue
    }
    if {$x_overlap > 0} {
      set run $x_overlap
      set gap [expr {-$y_overlap}]
    } elseif {$y_overlap > 0} {
      set run $y_overlap
      set gap [expr {-$x_overlap}]
    } else {
      continue
    }
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
    if {max($width_a, $width_b) > $wide && $run > $run_limit} {
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
      if {$gap < $needed} {
        lappend too_close [format "%s and %s %.2f um apart over %.1f um" $net_a $net_b [um $gap] [um $run]]
      }
    }
  }
}
result [expr {$count > 0 && [llength $too_close] == 0}] "TopMetal2 wide spacing" \
  [format "%d shapes, closest wide pair %s (at least %.1f um) %s" $count \
    [expr {$closest eq "" ? "none" : [format "%.2f um" [um $closest]]}] $wide_line_spacing [lrange $too_close 0 2]]
result [expr {[llength $shorts] == 0}] "TopMetal2 shorts" "[llength $shorts] [lrange $shorts 0 2]"
result [expr {$nearest eq "" || $nearest >= $least_spacing}] "TopMetal2 spacing" \
  [format "closest pair side by side %s (at least %.2f um)" \
    [expr {$nearest eq "" ? "none" : [format "%.2f um" [um $nearest]]}] [um $least_spacing]]

# Scan chains
set chains [dict create]
set file [open $::env(FLOW_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "chain *" $line]} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain position name clock]} {
    result 0 "chain list" "cannot read: $line"
    continue
  }
  dict lappend chains $chain [list $name $clock]
}
close $file
set expected [expr {$scan_main_chains + 1}]
result [expr {[dict size $chains] == $expected}] "chain count" "[dict size $chains] of $expected"

# Source of a net through repeaters, with inverters in pairs
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set found ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$found eq "" && $driver eq ""} {
      return ""
    }
    if {$found eq ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::repeater_pattern $master -> kind]} {
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[$inst findITerm A] getNet]
        continue
      }
      set found "[$inst getName]/[[$driver getMTerm] getName]"
    }
    return [expr {$inverted ? "$found inverted" : $found}]
  }
  return ""
}

proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

set listed 0
foreach k [lsort -integer [dict keys $chains]] {
  set entries [dict get $chains $k]
  set broken {}
  set segments [lsearch -all -index 1 $entries partition]
  set clocks [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  if {$k == $scan_register_chain} {
    if {[llength $segments] != 0 || [llength $clocks] != 1} {
      lappend broken "holds [llength $segments] partition chains and clocks $clocks"
    }
  } else {
    set planned "[lindex $partition_instances [expr {$k / $partition_chains}]]:[expr {$k % $partition_chains}]"
    if {[llength $segments] != 1 || [lindex $entries [lindex $segments 0] 0] ne $planned} {
      lappend broken "partition chain is not $planned alone"
    }
    if {[llength $clocks] != 2} {
      lappend broken "clocks $clocks"
    }
  }
  foreach end [list [lindex $entries 0] [lindex $entries end]] {
    if {[lindex $end 1] eq "partition"} {
      lappend broken "starts or ends in a partition"
    }
  }
  if {[string match $sync_first_stage_pattern [lindex $entries end 0]]} {
    lappend broken "ends on synchronizer stage [lindex $entries end 0]"
  }

  # A main chain starts on its scan input register, whose D takes the port too
  if {$k != $scan_register_chain} {
    set head [lindex $entries 0 0]
    set inst [find_inst $head]
    set source "none"
    if {$inst ne "NULL" && [$inst findITerm D] ne "NULL"} {
      set source [source_of [[$inst findITerm D] getNet]]
    }
    set ok [expr {[regexp $scan_head_pattern $head -> index] && $index == $k
                  && $source eq "$scan_in_port\[$k\]"}]
    result $ok "chain $k head" "$head, D from $source"
  }

  # Connections, through buffers and inverter pairs
  set previous "$scan_in_port\[$k\]"
  foreach entry $entries {
    lassign $entry name clock
    if {$clock eq "partition"} {
      lassign [split $name :] partition chain
      set inst [find_inst $partition]
      set pin_in [$inst findITerm "$partition_scan_in\[$chain\]"]
      if {[source_of [$pin_in getNet]] ne $previous} {
        lappend broken "$partition scan input not fed by $previous"
      }
      set previous "$partition/$partition_scan_out\[$chain\]"
      continue
    }
    incr listed
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      lappend broken "$name missing"
      break
    }
    if {[source_of [[$inst findITerm SCD] getNet]] ne $previous} {
      lappend broken "$name not fed by $previous"
    }
    set previous "[$inst getName]/Q"
  }
  set out_net [[$block findBTerm "$scan_out_port\[$k\]"] getNet]
  if {[source_of $out_net] ne $previous} {
    lappend broken "$scan_out_port\[$k\] not driven by the last flop"
  }
  result [expr {[llength $broken] == 0}] "chain $k" "[llength $entries] entries [lrange $broken 0 2]"
}

# Spares used by a metal change
# The list is the spare check's, a cell a line with its pin=net pairs.
set spare_pattern {spare_*}
set used_spares {}
set with_used [info exists ::env(FLOW_USED_SPARES)]
if {$with_used} {
  set path $::env(FLOW_USED_SPARES)
  set unread {}
  if {[catch {open $path} file]} {
    lappend unread "cannot open $path"
  } else {
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
      if {[llength $words] == 0} {
        continue
      }
      set name [lindex $words 0]
      set pins [lrange $words 1 end]
      if {[llength $pins] == 0 || [lsearch -not -regexp $pins {^[^=]+=.+$}] >= 0} {
        lappend unread "line $number not instance pin=net ...: $line"
      } elseif {![string match $spare_pattern $name] || [find_inst $name] eq "NULL"} {
        lappend unread "line $number: $name is no spare cell of the layout"
      } else {
        lappend used_spares $name
      }
    }
    close $file
  }
  result [expr {[llength $unread] == 0}] "used spares" \
    [join [linsert [lrange $unread 0 2] 0 "[llength $used_spares] cells read from $path"] {; }]
}

# Spare flops stay out of the chains, and the spare check counts them. Used
# spare flops count as chain flops.
set scan_flops 0
set used_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[string match $spare_pattern $name]} {
    if {$name ni $used_spares} {
      continue
    }
    lappend used_flops $name
  }
  incr scan_flops
}
set listed_spares {}
set unchained $used_flops
dict for {k entries} $chains {
  foreach entry $entries {
    set name [lindex $entry 0]
    if {$name in $used_flops} {
      set unchained [lsearch -all -inline -not -exact $unchained $name]
    } elseif {[string match $spare_pattern $name]} {
      lappend listed_spares $name
    }
  }
}
set used_detail ""
if {$with_used} {
  set used_detail " with [llength $used_flops] used spares ([concat [llength $unchained] in no chain [lrange $unchained 0 2]])"
}
result [expr {$listed == $scan_flops && [llength $listed_spares] == 0 && [llength $unchained] == 0}] "chain coverage" \
  "$listed listed, $scan_flops top scan flops placed$used_detail, [llength $listed_spares] spares listed [lrange $listed_spares 0 2]"

if {$failures > 0} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}
puts "check_floorplan_top: all passed"
