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
check_setup -verbose > $stage/check_setup.rpt
set unconstrained 0
set endpoints [concat [sta::endpoints] [get_ports -filter "direction == output" *]]
foreach endpoint [lsort -unique $endpoints] {
  set slack [get_property $endpoint slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    incr unconstrained
  }
}
dict set checks unconstrained_endpoints $unconstrained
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
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]

# Summary
set summary [open $stage/summary.rpt w]
puts $summary [format "%-32s %12.1f um2" "core area" $core_area]
puts $summary [format "%-32s %12d" "standard cells" $cell_count]
puts $summary [format "%-32s %12.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-32s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-32s %12.2f %%" "utilization" $utilization]
puts $summary [format "%-32s %12.3f ns" "setup WNS (slow)" $wns]
puts $summary [format "%-32s %12.3f ns" "setup TNS (slow)" $tns]
puts $summary [format "%-32s %12d" "scan_en pins on its own net" $scan_enable_loads]
foreach key [dict keys $checks] {
  puts $summary [format "%-32s %12d" [string map {_ " "} $key] [dict get $checks $key]]
}
foreach line [concat $unmatched_queries $illegal [lrange $unconnected 0 19]] {
  puts $summary "  $line"
}
close $summary

set file [open $stage/checks.rpt w]
dict for {key value} $checks {
  puts $file "$key $value"
}
puts $file "utilization_pct [format %.2f $utilization]"
close $file
