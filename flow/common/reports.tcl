# Placement reports and the checks that CI holds the layout to
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set checks [dict create]

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Setup at the slow corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $stage/setup.rpt
set srams [get_cells -filter "ref_name == $sram_master" *]
report_checks -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] \
  -group_path_count 4 -digits 3 > $stage/sram_read.rpt
report_checks -path_delay max -to [get_pins -of_objects $srams -filter "direction == input"] \
  -group_path_count 4 -digits 3 > $stage/sram_write.rpt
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

# check_setup names the unconstrained endpoints below its count line
set unconstrained {}
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    lappend unconstrained "unconstrained $name"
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
  if {[$inst getOrient] ne $sram_orientation} {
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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stage/grid_$net.rpt} message]} {
    lappend unconnected "$net grid: $message"
  }
}
dict set checks unconnected_supplies [llength $unconnected]

# Shift enable tree
set tree_buffers 0
set tree_fanout 0
set tree_leaves 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend nets [[$inst findITerm X] getNet]
    } else {
      incr tree_leaves
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}

# Summary
set summary [open $stage/summary.rpt w]
puts $summary [format "%-32s %12.1f um2" "core area" $core_area]
puts $summary [format "%-32s %12d" "standard cells" $cell_count]
puts $summary [format "%-32s %12.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-32s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-32s %12.2f %%" "utilization" $utilization]
puts $summary [format "%-32s %12.3f ns" "setup WNS (slow)" $wns]
puts $summary [format "%-32s %12.3f ns" "setup TNS (slow)" $tns]
puts $summary [format "%-32s %12s" "shift enable tree" "$tree_buffers buffers, $tree_leaves pins, fanout up to $tree_fanout"]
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
