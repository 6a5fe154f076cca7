# Flat timing of the top with its partitions as netlists, in one mode at one corner
source $::env(FLOW_SETTINGS)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# The specification's clock tree limits, from u_pll/CLK in func
set insertion_limit 5.1
set skew_limit      0.8

set result_width 32
source [file dirname [file normalize [info script]]]/results.tcl

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_QUAD_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)

# Parasitics
# The partition's file serves each copy under its instance name.
read_spef $::env(CHECK_TOP_SPEF)
foreach instance $partition_instances {
  read_spef -path $instance $::env(CHECK_QUAD_SPEF)
}
note "top" "$::env(CHECK_TOP_NETLIST), parasitics $::env(CHECK_TOP_SPEF)"
note "partitions" "$::env(CHECK_QUAD_NETLIST), parasitics $::env(CHECK_QUAD_SPEF)"
if {$::env(CHECK_TOP_NOTE) ne ""} {
  note "top stage" $::env(CHECK_TOP_NOTE)
}

# Port budgets from the top's own registers
# The port budgets count from the top register nearest the mean arrival of
# the top's own registers, as at the top's own sign-off, where the partitions
# are macros. Flat, the constraints' mean would also take in the partitions'
# registers, whose clock arrives earlier, and move every port budget.
proc top_mean_arrival {clock} {
  set_propagated_clock [all_clocks]
  set own {}
  set every {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend every $arrival
    if {![regexp {^([^/]+)/} [get_full_name $pin] -> instance] || $instance ni $::partition_instances} {
      lappend own [list $pin $arrival]
    }
  }
  if {[llength $own] == 0} {
    result 0 "port reference $clock" "no register of the top's own on $clock"
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $own {lindex $entry 1}]] / [llength $own]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $own {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  set ::port_reference($clock) $nearest
  note "port reference $clock" [format "%s, top mean %.3f ns over %d registers (%.3f ns over all %d)" \
    [get_full_name $nearest] $mean [llength $own] \
    [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] [llength $every]]
  return [list -clock $clock -reference_pin $nearest]
}

# Constraints, read as sign-off reads them after the tree
# A copy is read, whose port budgets take their reference from the proc above.
set file [open $::env(CHECK_SDC)]
set sdc_text [read $file]
close $file
set referred [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
if {$referred == 0} {
  result 0 "port reference" "$::env(CHECK_SDC) sets no port budget with at_mean_arrival"
}
set file [open $::env(CHECK_REPORTS).sdc w]
puts -nonewline $file $sdc_text
close $file
set clock_tree_built 1
read_sdc $::env(CHECK_REPORTS).sdc
set_propagated_clock [all_clocks]

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set file [open $::env(CHECK_REPORTS)_unannotated.txt w]
puts $file $annotation
close $file
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  note "parasitics" "$unannotated drivers without parasitics, listed in $::env(CHECK_REPORTS)_unannotated.txt"
}

# Slack
set totals [dict create]
foreach {check side delay} {setup -max max hold -min min} {
  set text [captured {report_worst_slack $side -digits 3}]
  set total [captured {report_tns $side -digits 3}]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    result 0 "$check $mode $corner" "no slack reported: [string trim $text] [string trim $total]"
    continue
  }
  result [expr {$worst >= 0.0}] "$check $mode $corner" [format "WNS %.3f ns, TNS %.3f ns" $worst $tns]
  dict set totals $check [list $worst $tns]

  # The worst paths go to a report, and the failing ones are named here
  set report $::env(CHECK_REPORTS)_$check.rpt
  report_checks -path_delay $delay -group_path_count 5 -format full_clock -digits 3 > $report
  set file [open $report]
  set named 0
  while {[gets $file line] >= 0 && $named < 3} {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s*(-[0-9.]+)\s+slack \(VIOLATED\)} $line -> slack]} {
      note "$check path" "$start to $end, slack $slack ns"
      incr named
    }
  }
  close $file
}

# Reset pins
# In capture a pattern pulses a reset pin with the clocks stopped, and scan
# mode takes each domain's reset straight from its pin. rst_ni clears its
# flops asynchronously, so it must reach them through timed recovery and
# removal checks. rst_reg_ni resets the register port synchronously, so it
# meets setup and hold checks instead. A pin with no timed path fails.
if {$mode eq "capture"} {
  foreach port {rst_ni rst_reg_ni} {
    foreach {checks delay} {recovery/setup max removal/hold min} {
      set item "$port $checks $corner"
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $paths] == 0} {
        result 0 $item "no timed path from $port"
        continue
      }
      set asynchronous [llength [find_timing_paths -from [get_ports $port] -path_group asynchronous -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      result [expr {[get_property $worst slack] >= 0.0}] $item \
        [format "worst %.3f ns at %s, %d asynchronous and %d data pins" [get_property $worst slack] \
          [get_full_name [get_property $worst endpoint]] $asynchronous [expr {[llength $paths] - $asynchronous}]]
    }
  }
}

# Slack by path group
set file [open $::env(CHECK_REPORTS)_slack.rpt w]
puts $file "Slack by path group, $mode at $corner, in ns"
puts $file ""
puts $file [format "%-14s %-6s %10s %10s %10s" "Group" "Check" "Worst" "Total" "Failing"]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      puts $file [format "%-14s %-6s %10s" $group $check "no path"]
      continue
    }
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      if {$slack < 0.0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $file [format "%-14s %-6s %10.3f %10.3f %10d" $group $check [get_property [lindex $worst 0] slack] $tns $failing]
  }
}
puts $file ""
foreach check {setup hold} {
  if {[dict exists $totals $check]} {
    lassign [dict get $totals $check] worst tns
    puts $file [format "%-14s %-6s %10.3f %10.3f" "all" $check $worst $tns]
  } else {
    puts $file [format "%-14s %-6s %10s" "all" $check "not reported"]
  }
}
close $file

# Clock arrival at the sinks
# Every flop and SRAM clock pin of both levels counts. Clock gates are
# branch points of the tree, not sinks. Arrivals are late and rising, with
# the constraints' derates, from the source of clk: u_pll/CLK in func, where
# the insertion and skew limits apply, and pll_ref_i in shift and capture.
set source [join [lmap pin [get_property [get_clocks clk] sources] {get_full_name $pin}]]
set arrivals {}
set flop_arrivals {}
set memory_arrivals {}
set groups [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_*lgcp* $master]} {
    continue
  }

  # The PLL's REF pin carries clk in shift and capture, but it is the tree's source, not a sink
  if {[get_property $cell is_macro] && ![string match RM_* $master]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks} {
    if {[llength $clocks] == 0} {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals $arrival
  set group top
  regexp {^([^/]+)/} [get_full_name $pin] -> group
  if {$group ni $partition_instances} {
    set group top
  }
  if {[string match RM_* $master]} {
    dict lappend groups "$group SRAMs" $arrival
    lappend memory_arrivals $arrival
  } else {
    dict lappend groups $group $arrival
    lappend flop_arrivals $arrival
  }
}
result [expr {[llength $unclocked] == 0}] "clock reaches sinks" \
  "[llength $unclocked] register clock pins without a clock [lrange $unclocked 0 2]"

set clock_report [list "Clock clk from $source, $mode at $corner, late rising arrivals in ns" ""]
lappend clock_report [format "%-16s %7s %9s %9s %9s" "Sinks" "Count" "Earliest" "Mean" "Latest"]
if {[llength $arrivals] == 0} {
  result 0 "insertion $corner" "no sink of clk found"
} else {
  foreach group [concat [lsort [dict keys $groups]] all] {
    set values [lsort -real [expr {$group eq "all" ? $arrivals : [dict get $groups $group]}]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend clock_report [format "%-16s %7d %9.3f %9.3f %9.3f" $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
    if {$group ne "all"} {
      note "insertion $group" [format "%.3f to %.3f ns at %d sinks" [lindex $values 0] [lindex $values end] [llength $values]]
    }
  }
  set arrivals [lsort -real $arrivals]
  set latest [lindex $arrivals end]
  set earliest [lindex $arrivals 0]
  set skew [expr {$latest - $earliest}]
  set sink_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend clock_report ""
  if {$mode eq "func"} {
    result [expr {$latest <= $insertion_limit}] "insertion $corner" \
      [format "%.3f ns at most, %d sinks (limit %.1f)" $latest [llength $arrivals] $insertion_limit]
    result [expr {$skew <= $skew_limit}] "skew $corner" \
      [format "%.3f ns, from %.3f to %.3f (limit %.1f)" $skew $earliest $latest $skew_limit]
    lappend clock_report [format "Insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $latest $insertion_limit $skew $skew_limit]
  } else {
    note "insertion $corner" [format "%.3f ns at most from %s, %d sinks, no limit in %s" $latest $source [llength $arrivals] $mode]
    note "skew $corner" [format "%.3f ns, from %.3f to %.3f, no limit in %s" $skew $earliest $latest $mode]
    lappend clock_report [format "Insertion %.3f ns, skew %.3f ns, no limits in %s" $latest $skew $mode]
  }
  if {[llength $flop_arrivals] > 0} {
    set flop_arrivals [lsort -real $flop_arrivals]
    set flop_skew [expr {[lindex $flop_arrivals end] - [lindex $flop_arrivals 0]}]
    note "skew $corner, flops only" [format "%.3f ns, from %.3f to %.3f, SRAM clock pins left out" \
      $flop_skew [lindex $flop_arrivals 0] [lindex $flop_arrivals end]]
    lappend clock_report [format "Skew without the SRAM clock pins %.3f ns" $flop_skew]
  }
}

# Clock outputs
# The neighbour's tree adds the mean sink arrival less the port's, so that its
# edge lands on our mean. Its input budgets count from the port reference pin
# (late arrival for setup, early for hold), and the setup and hold slacks of
# those inputs bound how much later and earlier its edge may land. With port
# arrival P and reference arrival R, the insertion may range from
# R_early - hold - P_early to R_late + setup - P_late.
set clock_outputs {
  clk_adc_o    {adc_data_i* adc_valid_i}
  clk_pulser_o {fire_i}
}
if {[info exists port_reference(clk)]} {
  set reference [get_full_name $port_reference(clk)]
  set reference_late [get_property $port_reference(clk) arrival_max_rise]
  set reference_early [get_property $port_reference(clk) arrival_min_rise]
} else {
  # Without a reference pin the input budgets count from the clock's ideal edge
  set reference "ideal edge of clk"
  set reference_late 0.0
  set reference_early 0.0
}
lappend clock_report "" [format "Port reference %s, late %.3f ns, early %.3f ns" $reference $reference_late $reference_early]
lappend clock_report "" "Clock outputs: port arrival, the insertion that the neighbour's tree adds to reach our mean," \
  "the range of insertion within which the input budgets hold, and how much earlier and later it may be"
lappend clock_report [format "%-14s %8s %8s %10s %10s %10s %10s %10s" \
  "Output" "Late" "Early" "To add" "Lowest" "Highest" "Earlier" "Later"]
set budget_report {}
foreach {output inputs} $clock_outputs {
  set item "output $output $corner"
  set port [get_ports -quiet $output]
  if {[llength $port] == 0} {
    result 0 $item "no port $output"
    continue
  }
  set late [get_property $port arrival_max_rise]
  set early [get_property $port arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    result 0 $item "no arrival of clk at $output"
    continue
  }
  if {[llength $arrivals] == 0} {
    result 0 $item [format "%.3f ns from %s, no sink to compare with" $late $source]
    continue
  }
  result [expr {$late <= $earliest}] $item \
    [format "%.3f ns from %s, sinks %.3f earliest, %.3f mean, %.3f latest" $late $source $earliest $sink_mean $latest]

  set setup_paths [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set hold_paths [find_timing_paths -from [get_ports $inputs] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
    result 0 "budget $output $corner" "no timed path from $inputs"
    continue
  }
  set setup [tcl::mathfunc::min {*}[lmap path $setup_paths {get_property $path slack}]]
  set hold [tcl::mathfunc::min {*}[lmap path $hold_paths {get_property $path slack}]]
  set add [expr {$sink_mean - $late}]
  set lowest [expr {$reference_early - $hold - $early}]
  set highest [expr {$reference_late + $setup - $late}]
  note "insertion for $output" [format "%.3f ns to add, %.3f to %.3f (%+.3f, %+.3f) from %s slacks %.3f and %.3f" \
    $add $lowest $highest [expr {$lowest - $add}] [expr {$highest - $add}] $inputs $setup $hold]
  lappend clock_report [format "%-14s %8.3f %8.3f %10.3f %10.3f %10.3f %10.3f %10.3f" \
    $output $late $early $add $lowest $highest [expr {$add - $lowest}] [expr {$highest - $add}]]
  lappend budget_report [format "%-14s %-26s setup slack %.3f ns, hold slack %.3f ns" $output $inputs $setup $hold]
}
lappend clock_report "" {*}$budget_report
set file [open $::env(CHECK_REPORTS)_clocks.rpt w]
puts $file [join $clock_report "\n"]
close $file

# Clock-tree slew
# Read only where the constraints limit the slew on clock paths.
set file [open $::env(CHECK_SDC)]
set sdc_text [read $file]
close $file
set slew_limit ""
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string first "-clock_path" $line] >= 0} {
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set slew_limit $word
        break
      }
    }
  }
}
if {$slew_limit eq ""} {
  note "clock slew" "not read: $::env(CHECK_SDC) sets no set_max_transition -clock_path"
} else {
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set counted 0
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    incr counted
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  result [expr {$counted > 0 && $over == 0}] "clock slew $corner" \
    [format "%.3f ns at most, at %s; %d of %d clock-tree pins over %.3f" $worst_slew $worst_pin $over $counted $slew_limit]
}

if {$failures > 0} {
  puts "RESULT FAIL ($failures items, $mode $corner)"
  exit 1
}
puts "RESULT PASS ($mode $corner)"
