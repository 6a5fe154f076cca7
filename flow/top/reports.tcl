# Top reports of a stage behind the clock tree, at every loaded corner
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {![info exists flow_top]} {
  set flow_top [file dirname [file normalize [info script]]]
}
source $flow_top/clock_delays.tcl

# Area and utilization
# Fill cells are no part of the cell area, and antenna diodes are.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Slack by corner
set slack_lines {}
foreach corner $corner_names {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $stage/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $stage/hold_$corner.rpt
  lappend slack_lines [format "%-36s %12.3f ns" "setup WNS ($corner)" [worst_slack -max -corner $corner]]
  lappend slack_lines [format "%-36s %12.3f ns" "setup TNS ($corner)" [total_negative_slack -max -corner $corner]]
  lappend slack_lines [format "%-36s %12.3f ns" "hold WNS ($corner)" [worst_slack -min -corner $corner]]
  lappend slack_lines [format "%-36s %12.3f ns" "hold TNS ($corner)" [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner [lindex $corner_names 0] \
  -through [get_pins -of_objects [get_cells $partition_instances]] \
  -group_path_count 4 -digits 3 > $stage/partition_ports.rpt

# Insertion delay and skew
# From the PLL's clock pin. Clock gates are branch points, not sinks, and a
# partition counts with its latest register, its view's clock tree delay
# behind its pin.
proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.3f to %.3f ns, mean %.3f" [lindex $values 0] [lindex $values end] $mean]
}

set clock_lines {}
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref ne $partition_master && ![string match sg13g2_*lgcp* $ref]} {
    lappend registers $pin
  }
}
set partition_pins [get_pins [lmap name $partition_instances {format %s/%s $name $partition_clock_pin}]]
foreach corner $corner_names {
  set arrivals [lmap pin $registers {late_arrival $pin $corner}]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  set pin_arrivals [lmap pin $partition_pins {late_arrival $pin $corner}]
  set latest [lmap pin $partition_pins {sink_arrival $pin $corner}]
  set all [lsort -real [concat $arrivals $latest]]
  lappend clock_lines [format "%-36s %s" "insertion, top registers ($corner)" [spread $arrivals]]
  lappend clock_lines [format "%-36s %12.3f ns" "skew, top registers ($corner)" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  lappend clock_lines [format "%-36s %s" "partition clock pins ($corner)" [spread $pin_arrivals]]
  lappend clock_lines [format "%-36s %s" "partition latest registers ($corner)" [spread $latest]]
  lappend clock_lines [format "%-36s %12.3f ns" "insertion, largest ($corner)" [lindex $all end]]
  set register_clock [lmap pin [all_registers -clock reg_clk -edge_triggered -clock_pins] {late_arrival $pin $corner reg_clk}]
  set register_clock [lsearch -all -inline -not -exact $register_clock ""]
  lappend clock_lines [format "%-36s %s" "insertion, reg_clk ($corner)" [spread $register_clock]]
}
foreach corner $corner_names {
  report_clock_latency -clock clk -include_internal_latency -corner $corner -digits 3 > $stage/latency_$corner.rpt
}

# Taps of the trunk, their sinks' arrival at the slow corner
set tap_lines {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_tap_* $name]} {
    set values [lmap pin [clock_sinks $name] {sink_arrival $pin [lindex $corner_names 0]}]
    set values [lsearch -all -inline -not -exact $values ""]
    lappend tap_lines [format "%-36s %s, %d sinks" "tap [string range $name 10 end]" \
      [spread $values] [llength $values]]
  }
}

# Summary
set summary [open $stage/summary.rpt w]
puts $summary [format "%-36s %12.1f um2" "core area" $core_area]
puts $summary [format "%-36s %12d" "standard cells" $cell_count]
puts $summary [format "%-36s %12.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-36s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-36s %12.2f %%" "utilization of the core" $utilization]
if {$fill_count > 0} {
  puts $summary [format "%-36s %12d" "fill cells" $fill_count]
}
foreach line [concat $slack_lines $clock_lines $tap_lines] {
  puts $summary $line
}
if {[info exists stage_figures]} {
  foreach {name value} $stage_figures {
    puts $summary [format "%-36s %12s" $name $value]
  }
}
close $summary
