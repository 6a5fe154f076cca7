# Flat timing of the top with its partitions as netlists, in one mode at one corner
source $::env(FLOW_SETTINGS)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# The specification's clock tree limits, from u_pll/CLK in func
set insertion_limit 5.1
set skew_limit      0.8

set failures 0

proc result {ok item detail} {
  puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc note {item detail} {
  puts [format "%-5s %-28s %s" note $item $detail]
}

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
foreach {check side delay} {setup -max max hold -min min} {
  set text [captured {report_worst_slack $side -digits 3}]
  set total [captured {report_tns $side -digits 3}]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    result 0 "$check $mode $corner" "no slack reported: [string trim $text] [string trim $total]"
    continue
  }
  result [expr {$worst >= 0.0}] "$check $mode $corner" [format "WNS %.3f ns, TNS %.3f ns" $worst $tns]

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

# Insertion delay and skew of the main clock in func
# Every flop and SRAM clock pin of both levels counts. Clock gates are
# branch points of the tree, not sinks. Arrivals are late and rising, with
# the constraints' derates.
if {$mode eq "func"} {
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
  if {[llength $arrivals] == 0} {
    result 0 "insertion $corner" "no sink of clk found"
  } else {
    foreach group [lsort [dict keys $groups]] {
      set values [lsort -real [dict get $groups $group]]
      note "insertion $group" [format "%.3f to %.3f ns at %d sinks" [lindex $values 0] [lindex $values end] [llength $values]]
    }
    set arrivals [lsort -real $arrivals]
    set latest [lindex $arrivals end]
    set earliest [lindex $arrivals 0]
    result [expr {$latest <= $insertion_limit}] "insertion $corner" \
      [format "%.3f ns at most, %d sinks (limit %.1f)" $latest [llength $arrivals] $insertion_limit]
    result [expr {$latest - $earliest <= $skew_limit}] "skew $corner" \
      [format "%.3f ns, from %.3f to %.3f (limit %.1f)" [expr {$latest - $earliest}] $earliest $latest $skew_limit]
    if {[llength $flop_arrivals] > 0} {
      set flop_arrivals [lsort -real $flop_arrivals]
      note "skew $corner, flops only" [format "%.3f ns, from %.3f to %.3f, SRAM clock pins left out" \
        [expr {[lindex $flop_arrivals end] - [lindex $flop_arrivals 0]}] [lindex $flop_arrivals 0] [lindex $flop_arrivals end]]
    }
  }
}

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
