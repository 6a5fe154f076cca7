# Reports of a stage behind the clock tree, at every loaded corner
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
  lappend slack_lines [format "%-32s %12.3f ns" "setup WNS ($corner)" [worst_slack -max -corner $corner]]
  lappend slack_lines [format "%-32s %12.3f ns" "setup TNS ($corner)" [total_negative_slack -max -corner $corner]]
  lappend slack_lines [format "%-32s %12.3f ns" "hold WNS ($corner)" [worst_slack -min -corner $corner]]
  lappend slack_lines [format "%-32s %12.3f ns" "hold TNS ($corner)" [total_negative_slack -min -corner $corner]]
}
set srams [get_cells -filter "ref_name == $sram_master" *]
report_checks -path_delay max -corner [lindex $corner_names 0] \
  -through [get_pins -of_objects $srams -filter "direction == output"] \
  -group_path_count 4 -digits 3 > $stage/sram_read.rpt

# SRAM input hold at every corner, the functional and the BIST pins apart,
# since the BIST pins are timed from their own clock pin
set sram_inputs [dict create functional {} BIST {}]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  set kind [expr {[string match $sram_bist_pins [get_property $pin lib_pin_name]] ? "BIST" : "functional"}]
  dict lappend sram_inputs $kind $pin
}
set hold_lines {}
set file [open $stage/sram_hold.rpt w]
foreach corner $corner_names {
  dict for {kind pins} $sram_inputs {
    set paths [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      set worst [format "%12.3f ns" [get_property [lindex $paths 0] slack]]
    } else {
      set worst [format "%15s" "no timed path"]
    }
    lappend hold_lines [format "%-32s %s" "SRAM hold, $kind ($corner)" $worst]
    puts $file "SRAM hold, $kind pins, $corner: [string trim $worst]"
    puts $file [sta::redirect_string_begin; report_checks -path_delay min -corner $corner -to $pins \
      -group_path_count 4 -digits 3; sta::redirect_string_end]
  }
}
close $file

# Insertion delay and skew at the registers
# Clock gates are branch points of the tree, not sinks, and the SRAMs are
# judged apart below.
set clock_lines {}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {$ref eq $sram_master || [string match sg13g2_*lgcp* $ref]} {
    continue
  }
  lappend sinks $pin
}
foreach corner $corner_names {
  set arrivals {}
  foreach pin $sinks {
    set late [rise_arrival $pin $corner]
    if {$late ne ""} {
      lappend arrivals $late
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ::clock_mean($corner) $mean
  lappend clock_lines [format "%-32s %12s" "insertion delay ($corner)" \
    [format "%.3f to %.3f ns, mean %.3f" [lindex $arrivals 0] [lindex $arrivals end] $mean]]
  lappend clock_lines [format "%-32s %12.3f ns" "register skew ($corner)" \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# SRAM clock lead over its read data register
set corner [lindex $corner_names 0]
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
  regexp $sram_channel_pattern $sram -> channel
  set sram_arrival [rise_arrival [get_pins $sram/A_CLK] $corner]
  set register_arrivals {}
  foreach pin [get_pins -quiet [format $sram_read_register_pattern $channel]/CLK] {
    lappend register_arrivals [rise_arrival $pin $corner]
  }
  set register_arrivals [lsort -real $register_arrivals]
  lappend clock_lines [format "%-32s %12s" "SRAM $channel clock ($corner)" \
    [format "%.3f ns, read register %.3f to %.3f ns, lead %.3f ns" $sram_arrival \
      [lindex $register_arrivals 0] [lindex $register_arrivals end] \
      [expr {[lindex $register_arrivals 0] - $sram_arrival}]]]
}

# Summary
set summary [open $stage/summary.rpt w]
puts $summary [format "%-32s %12.1f um2" "core area" $core_area]
puts $summary [format "%-32s %12d" "standard cells" $cell_count]
puts $summary [format "%-32s %12.1f um2" "standard cell area" $cell_area]
puts $summary [format "%-32s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-32s %12.2f %%" "utilization" $utilization]
if {$fill_count > 0} {
  puts $summary [format "%-32s %12d" "fill cells" $fill_count]
}
foreach line [concat $slack_lines $hold_lines $clock_lines] {
  puts $summary $line
}
if {[info exists stage_figures]} {
  foreach {name value} $stage_figures {
    puts $summary [format "%-32s %12s" $name $value]
  }
}
close $summary
