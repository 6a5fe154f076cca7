# Flat timing from the hand-off folder alone, in one mode at one corner, against the flat run
set handoff $::env(HANDOFF)
set top     $::env(HANDOFF_TOP)
set quad    $::env(HANDOFF_QUAD)
set pll     $::env(HANDOFF_PLL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set label   $::env(HANDOFF_CORNER_LABEL)
set sdc     $::env(HANDOFF_SDC)

# Largest difference from the flat run's worst slack, in ns
set tolerance 0.005

set result_width 20
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/checks/results.tcl

# Flat run's figures
set flat {}
if {![file readable $::env(HANDOFF_FLAT_LOG)]} {
  result 0 "flat run" "no log $::env(HANDOFF_FLAT_LOG)"
} else {
  set file [open $::env(HANDOFF_FLAT_LOG)]
  foreach line [split [read $file] "\n"] {
    if {[regexp "^(?:PASS|FAIL)\\s+(setup|hold) $mode $label\\s+WNS (-?\[0-9.\]+) ns" $line -> check worst]} {
      dict set flat $check $worst
    }
  }
  close $file
}

# Kit views from the PDK, the rest from the hand-off
foreach lib $::env(HANDOFF_KIT_LIBS) {
  read_liberty $lib
}
read_liberty $handoff/$pll/${pll}_$corner.lib
read_verilog $handoff/$quad/$quad.v
read_verilog $handoff/$top/$top.v
link_design $top

# Parasitics, the partition's file under each of its instances
read_spef $handoff/$top/${top}_$corner.spef
set partitions [get_cells -filter "ref_name == $quad" *]
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $handoff/$quad/${quad}_$corner.spef
}
result [expr {[llength $partitions] > 0}] "partitions" "[llength $partitions] instances of $quad"

# Constraints
# The top's constraints list each partition as one instance among the
# registers of clk, as the top's own timing sees it. Flat, that instance
# opens into its netlist, so those names start or end no path. They are
# counted, and every other warning fails.
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set opened {}
set warnings {}
foreach line [split $messages "\n"] {
  if {![regexp {WARNING|ERROR} $line]} {
    continue
  }
  if {[regexp {no path can (?:start|end) at '([^']+)'} $line -> name] && $name in [lmap instance $partitions {get_full_name $instance}]} {
    lappend opened $name
  } else {
    lappend warnings [string trim $line]
  }
}
if {[llength $opened] > 0} {
  note "constraints" "[llength $opened] exception ends name a partition instance, which flat timing opens"
}
result [expr {[llength $warnings] == 0}] "constraints" "$sdc, [llength $warnings] other warnings [lrange $warnings 0 2]"
if {[regexp -line {^\s*source\s} [read [set file [open $sdc]]]]} {
  result 0 "constraints" "$sdc sources another file"
}
close $file

# Worst slack against the flat run
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} {
    result 0 "$check $mode $label" "no slack reported: [string trim $text]"
    continue
  }
  if {![dict exists $flat $check]} {
    result 0 "$check $mode $label" [format "hand-off %.3f ns, flat run has no figure" $worst]
    continue
  }
  set reference [dict get $flat $check]
  set difference [expr {abs($worst - $reference)}]
  result [expr {$difference <= $tolerance + 1e-9}] "$check $mode $label" \
    [format "hand-off %.3f ns, flat run %.3f ns, difference %.3f (limit %.3f)" $worst $reference $difference $tolerance]
}

report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $::env(HANDOFF_REPORTS)_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 3 > $::env(HANDOFF_REPORTS)_hold.rpt

if {$failures > 0} {
  puts "RESULT FAIL ($failures items, $mode $label)"
  exit 1
}
puts "RESULT PASS ($mode $label)"
