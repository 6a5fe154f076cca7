# Top placement reports and the checks that CI holds a placed level to
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set checks [dict create]

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Utilization
# The top's own cells count against the rows of its areas: the east column,
# the west margin and the clock logic beside the PLL. Cells elsewhere stand
# in the plain areas, which take repeaters only.
source $flow_common/top_areas.tcl
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc value_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0.0
}

set rows_in [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {name box} $areas {
    lassign $box x0 y0 x1 y1
    set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      dict set rows_in $name [expr {[value_of $rows_in $name] + double($dx) * $dy / $dbu / $dbu}]
    }
  }
}

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set cells_in [dict create]
set heights [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  incr cell_count
  set box [$inst getBBox]
  set name [inst_area $inst]
  dict set cells_in $name [expr {[value_of $cells_in $name] + [area_of $master]}]
  foreach pattern [concat $east_column_patterns $west_margin_patterns] {
    if {[string match $pattern [$inst getName]]} {
      dict lappend heights [lindex [split $pattern .] 0] [expr {[$box yMin] / double($dbu)}]
    }
  }
}
set own_rows [tcl::mathop::+ {*}[dict values $rows_in]]
set own_cells [expr {$cell_area - [value_of $cells_in "plain areas"]}]
set utilization [expr {100.0 * $own_cells / $own_rows}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set area_lines {}
dict for {name rows} $rows_in {
  set used [value_of $cells_in $name]
  lappend area_lines [format "%-32s %12.2f %% (%.0f of %.0f um2)" "utilization $name" \
    [expr {100.0 * $used / $rows}] $used $rows]
}
lappend area_lines [format "%-32s %12.0f um2" "cells in plain areas" [value_of $cells_in "plain areas"]]
foreach unit [lsort [dict keys $heights]] {
  set values [lsort -real [dict get $heights $unit]]
  lappend area_lines [format "%-32s %12.0f um (%.0f to %.0f)" "registers of $unit, median y" \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values 0] [lindex $values end]]
}

# Setup at the slow corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $stage/setup.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells $partition_instances]] \
  -group_path_count 4 -digits 3 > $stage/partition_ports.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage/hold.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# Constraints
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set file [open $stage/check_setup.rpt w]
puts -nonewline $file $setup_text
close $file

# Forwarded clocks
# clk_adc_o and clk_pulser_o carry generated clocks to the ADC capture block
# and the pulser. They have no data to time, so check_setup lists them as
# unconstrained, and the source port of a generated clock is exempted here.
# Any other unconstrained endpoint still fails.
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}

# check_setup names the unconstrained endpoints below its count line
set unconstrained {}
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    if {$name ni $clock_ports} {
      lappend unconstrained "unconstrained $name"
    }
  } else {
    set listing 0
  }
}
dict set checks unconstrained_endpoints [llength $unconstrained]
dict set checks unmatched_constraints [llength $unmatched_queries]

# Macros
# A macro is illegal outside the core, off the manufacturing grid, in another
# orientation than planned, unfixed or over another macro.
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
if {$grid <= 0} {
  set grid 1
}
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off the grid"
  }
  if {[$inst getOrient] ne $macro_orientation} {
    lappend illegal "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "$name over [$other getName]"
    }
  }
}
dict set checks illegal_macros [llength $illegal]

# Supplies
# The PLL's AVDD and AVSS count like VDD and VSS.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [concat VDD VSS $analog_nets] {
  if {[catch {check_power_grid -net $net -error_file $stage/grid_$net.rpt} message]} {
    lappend unconnected "$net grid: $message"
  }
}
dict set checks unconnected_supplies [llength $unconnected]

# Shift enable tree
# Repair renames the nets of the tree and may drive a branch through an
# inverter pair, so the walk follows every buffer and inverter from the port
# by its output pin, whatever the nets are called. The pins that it reaches
# are held to every scan enable pin of the netlist.
set tree_buffers 0
set tree_fanout 0
set tree_depth 0
set tree_leaves {}
set nets [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
set seen [dict create]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set tree_depth [expr {max($tree_depth, $depth)}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend tree_leaves "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}
# Spare flops keep their shift enable tied low
set enable_pins 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  foreach name [list SCE $scan_enable_port] {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && ($name eq "SCE" || [[$inst getMaster] isBlock])} {
      incr enable_pins
    }
  }
}
set tree_leaves [lsort -unique $tree_leaves]
dict set checks shift_enable_pins_off_tree [expr {$enable_pins - [llength $tree_leaves]}]

# Summary
set summary [open $stage/summary.rpt w]
puts $summary [format "%-32s %12.1f um2" "core area" $core_area]
puts $summary [format "%-32s %12d" "standard cells" $cell_count]
puts $summary [format "%-32s %12.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-32s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-32s %12.2f %%" "utilization of the top's areas" $utilization]
foreach line $area_lines {
  puts $summary $line
}
puts $summary [format "%-32s %12.2f %%" "utilization of the core" $core_utilization]
puts $summary [format "%-32s %12.3f ns" "setup WNS (slow)" $wns]
puts $summary [format "%-32s %12.3f ns" "setup TNS (slow)" $tns]
puts $summary [format "%-32s %12s" "shift enable tree" \
  "$tree_buffers buffers, [llength $tree_leaves] of $enable_pins pins, fanout up to $tree_fanout, $tree_depth levels"]
foreach key [dict keys $checks] {
  puts $summary [format "%-32s %12d" [string map {_ " "} $key] [dict get $checks $key]]
}
foreach line [concat [lrange $unconstrained 0 19] $unmatched_queries $illegal [lrange $unconnected 0 19]] {
  puts $summary "  $line"
}
close $summary

set file [open $stage/checks.rpt w]
dict for {key value} $checks {
  puts $file "$key $value"
}
puts $file "utilization_pct [format %.2f $utilization]"
close $file
