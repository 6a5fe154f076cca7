# Power of a placed level from the workload's activity, at the typical corner
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file normalize [info script]]]
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_POWER_DIR)
set sdc_file $::env(FLOW_SDC)
set top_level [info exists ::env(FLOW_PARTITION_VIEWS)]
file mkdir $stage

# Views and placement
if {$top_level} {
  set macro_masters {}
}
source $flow_common/kit.tcl
if {$top_level} {
  source $flow_common/top_views.tcl
}
read_def $::env(FLOW_DEF)
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
estimate_parasitics -placement

# Activity
read_vcd -scope $::env(FLOW_ACTIVITY_SCOPE) $::env(FLOW_ACTIVITY)
report_activity_annotation -report_unannotated > $stage/unannotated.rpt
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pin_count 0
set annotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  }
  if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
    incr pin_count $count
  }
}

# A dump of another scope would leave the cells idle and the estimate low
if {$annotated < 0.95 * $pin_count} {
  error "only $annotated of $pin_count pins have activity from the dump"
}

# Power of the placed cells
# Clocks are ideal, as there is no tree yet.
set scene [sta::cmd_scene]
report_power > $stage/groups.rpt
set groups {}
foreach name {total sequential combinational clock macro pad} {internal switching leakage sum} [sta::design_power $scene] {
  dict set groups $name [list $internal $switching $leakage $sum]
}

# Clock sinks
# Flop, macro and clock-gate clock pins that a clock reaches, each counted
# at its own toggle rate as a share of a free-running main clock.
set period 1e9
foreach clock [all_clocks] {
  set period [expr {min($period, [get_property $clock period])}]
}
set free_rate [expr {2.0 / ($period * 1e-9)}]
set sink_count 0
set sink_rate 0.0
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  if {[get_property $pin clocks] eq ""} {
    continue
  }
  incr sink_count
  set sink_rate [expr {$sink_rate + [lindex [get_property $pin activity] 0]}]
}
set equivalent_sinks [expr {$sink_rate / $free_rate}]

# Clock tree
# Buffers are placed only by the tree stage, so the clock gates and the
# clock mux drive their sinks directly here. Their nets' switching is left
# out, and the tree, which will drive those nets, is priced from the
# reference tree at the equivalent sinks.
set tree [expr {$::env(FLOW_TREE_MW) * 1e-3 * $equivalent_sinks / $::env(FLOW_TREE_SINKS)}]

# Per-instance table
# Sign-off gives the scan flop's clock pin close to twice the energy seen
# here, where one state is listed twice in the Liberty's tables and the
# pins' duties are taken as independent. Each such flop gets the calibrated
# energy per clock-pin transition on top, so the correction follows gating.
set flop_energy [expr {$::env(FLOW_FLOP_CLOCK_FJ) * 1e-15}]
set flop_patterns $::env(FLOW_FLOP_CELLS)
set flop_extra 0.0
set clock_net_switching 0.0
set partition_power {0.0 0.0 0.0 0.0}
set pll_power 0.0
set table [open $stage/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$top_level && $cell eq $partition_master} {
    set partition_power [lmap sum $partition_power part [list $internal $switching $leakage $total] {
      expr {$sum + $part}
    }]
    continue
  }
  foreach pattern $flop_patterns {
    if {[string match $pattern $cell]} {
      set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
      set extra [expr {$flop_energy * [lindex [get_property $clock_pin activity] 0]}]
      set internal [expr {$internal + $extra}]
      set flop_extra [expr {$flop_extra + $extra}]
      break
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin clocks] ne ""} {
      set clock_net_switching [expr {$clock_net_switching + $switching}]
      set switching 0.0
      break
    }
  }
  set total [expr {$internal + $switching + $leakage}]
  if {$top_level && $cell eq $pll_master} {
    set pll_power $total
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name $cell $internal $switching $leakage $total]
}
close $table

# Groups
# The partitions' views leave the top's figures, as their own estimate is
# added at the end.
set group_mw [dict create]
foreach name {sequential combinational clock macro} {
  dict set group_mw $name [expr {1e3 * [lindex [dict get $groups $name] 3]}]
}
dict set group_mw macro [expr {[dict get $group_mw macro] - 1e3 * [lindex $partition_power 3]}]
set reported_mw [expr {1e3 * ([lindex [dict get $groups total] 3] - [lindex $partition_power 3])}]
dict set group_mw sequential [expr {[dict get $group_mw sequential] + 1e3 * $flop_extra}]
dict set group_mw clock [expr {[dict get $group_mw clock] + 1e3 * ($tree - $clock_net_switching)}]
set own_mw [expr {$reported_mw + 1e3 * ($flop_extra - $clock_net_switching + $tree)}]
set kind_mw [lmap kind_total [lrange [dict get $groups total] 0 2] kind_partition [lrange $partition_power 0 2] {
  expr {1e3 * ($kind_total - $kind_partition)}
}]
lset kind_mw 0 [expr {[lindex $kind_mw 0] + 1e3 * $flop_extra}]
lset kind_mw 1 [expr {[lindex $kind_mw 1] - 1e3 * $clock_net_switching}]

# Summary
set summary [open $stage/summary.rpt w]
proc summary_line {label value {unit mW}} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.2f $value]
  }
  puts $::summary [format "%-36s %10s %s" $label $value $unit]
}
summary_line "activity scope" $::env(FLOW_ACTIVITY_SCOPE) ""
summary_line "pins annotated from the dump" "$annotated of $pin_count" ""
summary_line "clock sinks" $sink_count ""
summary_line "equivalent free-running sinks" [format %.0f $equivalent_sinks] ""
summary_line "placed cells as reported" $reported_mw
summary_line "flop clock-pin correction" [expr {1e3 * $flop_extra}]
summary_line "clock nets before the tree" [expr {-1e3 * $clock_net_switching}]
summary_line "clock tree estimate" [expr {1e3 * $tree}]
foreach name {sequential combinational clock macro} {
  summary_line $name [dict get $group_mw $name]
}
foreach kind {internal switching leakage} value $kind_mw {
  summary_line "$kind, cells" $value
}
set total_mw $own_mw
if {$top_level} {
  set file [open $::env(FLOW_PARTITION_SUMMARY)]
  regexp "power estimate $partition_master: (\\S+) mW" [read $file] -> partition_mw
  close $file
  set partition_count [llength [get_cells -filter "ref_name == $partition_master" *]]
  set total_mw [expr {$own_mw + $partition_count * $partition_mw}]
  summary_line "PLL" [expr {1e3 * $pll_power}]
  summary_line "own cells" $own_mw
  summary_line "partitions, $partition_count x $partition_mw" [expr {$partition_count * $partition_mw}]
}
summary_line "total" $total_mw
puts $summary "power estimate $design: [format %.2f $total_mw] mW"
close $summary
