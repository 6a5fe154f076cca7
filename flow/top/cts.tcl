# Top clock tree: trunk and spine by hand, local trees below their taps, padding, repair at slow and fast
source $::env(FLOW_SETTINGS)
source $::env(FLOW_HOOKS)
set flow_top    [file dirname [file normalize [info script]]]
set flow_common [file dirname $flow_top]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/cts
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit_corners.tcl
source $flow_top/corner_views.tcl
source $flow_common/top_queries.tcl
read_db $::env(FLOW_DIR)/place/$design.odb
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
set_wire_rc -clock -layers $trunk_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Port buffers
# Every port meets a buffer first, the clock outputs too. The port buffering
# leaves out the PLL reference, which is a clock, and the ports that some
# mode holds by case analysis, so these get theirs by hand. The register
# clock's tree begins with a buffer of its own.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name eq $scan_register_clock_port} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0
      || ([llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -buffer_cell $trunk_tap_buffer -net [$net getName] -buffer_name port_input -net_name port_input
  puts "port buffer on $name"
}
detailed_placement

# Clock root
# The bypass mux is the only cell that takes the PLL's clock pin.
set pll [$block findInst $pll_instance]
set root [clock_root_cell $pll $pll_clock_pin]
set root_net [output_net $root]
lassign [$root getLocation] root_x root_y

# Sinks of the main clock: register and gate clock pins, and the partitions
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock]
                                 || [[$iterm getMTerm] getName] eq "CLK")} {
    lappend sinks $iterm
  }
}
puts "clock root [$root getName], [llength $sinks] sinks on [$root_net getName]"

# Trunk nodes
# Each node is a trunk buffer, placed by hand and held there. The east leg
# turns north at the foot of the east column and stops at each partition's
# clock pin and in the north end. The west spine stops beside each
# partition's input registers, level with its sample pins.
proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

set east_x  [expr {$die_width - $east_column_width + $trunk_east_offset}]
set west_x  [expr {[$core xMin] / double($dbu) + $trunk_west_offset}]
set start_x [expr {$root_x / double($dbu) + $trunk_root_offset}]
set start_y [expr {$root_y / double($dbu)}]
set east_nodes [list [list corner $east_x $trunk_corner_height ""]]
set west_nodes {}
foreach name $partition_instances {
  set inst [$block findInst $name]
  set clock_y [expr {[lindex [[$inst findITerm $partition_clock_pin] getAvgXY] 2] / double($dbu)}]
  lappend east_nodes [list $name $east_x $clock_y $name]
  set west_y [pin_height $inst $partition_sample_pins]
  lappend west_nodes [list ${name}_inputs $west_x $west_y ""]
}
lappend east_nodes [list north $east_x [expr {$die_height - $north_unit_height / 2}] ""]

set trunk_cells {}
set trunk_nets  {}
# A buffer and its net never share a name, since a parasitics file would
# read the net's nodes as the buffer's pins.
proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net  [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# Taps hang on the net that each node drives. The root's own tap takes the
# clock logic beside the PLL.
set taps [list [list root $start_x $start_y $root_net]]
foreach {leg nodes} [list east $east_nodes west $west_nodes] {
  set net [trunk_buffer trunk_${leg}_start $trunk_buffer $start_x $start_y $root_net]
  lappend trunk_nets $net
  foreach node $nodes {
    lassign $node name x y partition
    set net [trunk_buffer trunk_${leg}_$name $trunk_buffer $x $y $net]
    lappend trunk_nets $net
    lappend taps [list $name $x $y $net]
    if {$partition ne ""} {
      lappend taps [list ${partition}_clock [expr {$x - $trunk_east_offset}] $y $net]
    }
  }
}

# Sinks to taps
# A partition's clock pin goes to the tap level with it, and every other
# sink to the nearest tap. Clock gates take a tap of their own beside it,
# since the builder does not balance the trees behind them against the
# registers of the tap.
set members [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {$name in $partition_instances} {
    dict lappend members ${name}_clock $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap tap_name tap_x tap_y
    if {[string match *_clock $tap_name]} {
      continue
    }
    set distance [expr {abs($x / double($dbu) - $tap_x) + abs($y / double($dbu) - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $tap_name $distance]
    }
  }
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    dict lappend members [lindex $best 0]_gates $iterm
  } else {
    dict lappend members [lindex $best 0] $iterm
  }
}

foreach tap $taps {
  lassign $tap name x y input
  if {![string match *_clock $name]} {
    lappend taps [list ${name}_gates $x [expr {$y + 5.0}] $input]
  }
}
set tap_nets {}
foreach tap $taps {
  lassign $tap name x y input
  if {![dict exists $members $name]} {
    continue
  }
  set net [trunk_buffer clock_tap_$name $trunk_tap_buffer [expr {$x + 5.0}] $y $input]
  foreach iterm [dict get $members $name] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "tap %-16s %5d sinks at %7.1f %7.1f" $name [llength [dict get $members $name]] $x $y]
}

# Trunk wires
# The router keeps nets that reach no clock pin on the trunk layers, with
# double width and spacing.
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Local trees
# Each tap net gets a tree of its own, and so does the register clock and
# every net behind a clock gate, which the builder leaves alone unless named.
set register_clock_net [[$block findBTerm $scan_register_clock_port] getNet]
set tree_nets [concat $tap_nets [$register_clock_net getName]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[clock_tree_bounds $cts_max_skew $cts_max_slew]
detailed_placement
estimate_parasitics -placement

# Gated branches
# The builder balances no gate's tree against the other gates of its tap, so
# a gate with ten registers led one with a hundred by 0.9 ns. Behind each
# gate tap, every gate's registers are brought to the mean of all of them: a
# late gate's clock pin moves up its branch one buffer at a time, and an
# early gate gets pad buffers ahead of its clock pin. A buffer left with no
# load goes.
source $flow_top/clock_delays.tcl
set slow_corner [lindex $corner_names 0]

proc gate_tap {gate} {
  set net [[$gate findITerm CLK] getNet]
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    if {[string match clock_tap_*_gates [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set gate_groups [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set tap [gate_tap $inst]
    if {$tap ne ""} {
      dict lappend gate_groups $tap $inst
    }
  }
}

proc gate_mean {gate} {
  mean_arrival [[[$gate findITerm GCLK] getNet] getName] $::slow_corner
}

dict for {tap gates} $gate_groups {
  set total 0.0
  set count 0
  foreach gate $gates {
    set sinks [llength [clock_sinks [[[$gate findITerm GCLK] getNet] getName]]]
    set total [expr {$total + [gate_mean $gate] * $sinks}]
    incr count $sinks
  }
  set gate_target [expr {$total / $count}]

  foreach gate $gates {
    set name [$gate getName]
    set clock_iterm [$gate findITerm CLK]
    set mean [gate_mean $gate]
    set start $mean
    set moves 0
    while {$mean > $gate_target + $pad_stage_delay} {
      set leaf_net [$clock_iterm getNet]
      if {[$leaf_net getName] eq $tap} {
        break
      }
      set driver [[$leaf_net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set upper_net [[$driver findITerm A] getNet]
      set upper_loads [expr {[$upper_net getITermCount] - 1}]
      if {$upper_loads >= $cts_cluster_size && [$leaf_net getITermCount] > 2} {
        break
      }
      $clock_iterm disconnect
      $clock_iterm connect $upper_net
      while {[$leaf_net getITermCount] == 1} {
        set buffer [[$leaf_net getFirstOutput] getInst]
        set upper_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf_net
        set leaf_net $upper_net
      }
      estimate_parasitics -placement
      set mean [gate_mean $gate]
      incr moves
    }

    # Pads go in one at a time, each at the delay that the last one added
    lassign [$gate getLocation] x y
    set pads 0
    set stage_delay $pad_stage_delay
    while {$mean < $gate_target - $stage_delay / 2 && $pads < $gate_pad_limit} {
      insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $name/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_pad -net_name clock_gate_pad
      estimate_parasitics -placement
      set padded [gate_mean $gate]
      if {$padded - $mean > 0.01} {
        set stage_delay [expr {$padded - $mean}]
      }
      set mean $padded
      incr pads
    }
    puts [format "gate %-56s %.3f to %.3f ns against %.3f, up %d, %d pads" \
      $name $start $mean $gate_target $moves $pads]
  }
}
detailed_placement
estimate_parasitics -placement

# Padding of early taps
# Buffers go ahead of a tap's buffer until its sinks arrive with the latest
# tap's. A partition counts by the middle of its registers, half their
# spread before the latest one that its view gives. Each round learns the
# delay that one buffer added at each tap, and takes buffers out again where
# a tap came out late.
proc tap_arrival {name corner} {
  set arrival [mean_arrival $name $corner]
  if {[string match *_clock $name]} {
    set arrival [expr {$arrival - $::partition_register_spread / 2}]
  }
  return $arrival
}
set means [dict create]
foreach name $tap_nets {
  dict set means $name [tap_arrival $name $slow_corner]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set pads [dict create]
set stage_delays [dict create]
foreach name $tap_nets {
  dict set pads $name {}
  dict set stage_delays $name $pad_stage_delay
}
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set changed 0
  dict for {name mean} $means {
    set stage_delay [dict get $stage_delays $name]
    set count [expr {round(($target - $mean) / $stage_delay)}]
    set tap_buffer [[[$block findNet $name] getFirstOutput] getInst]
    lassign [$tap_buffer getLocation] x y
    if {$count > 0} {
      for {set i 0} {$i < $count} {incr i} {
        set pad [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [$tap_buffer getName]/A] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_pad -net_name clock_pad]
        dict lappend pads $name [get_full_name $pad]
      }
    } elseif {$count < 0} {
      set removed [lrange [dict get $pads $name] end-[expr {-$count - 1}] end]
      if {[llength $removed] > 0} {
        remove_buffers {*}$removed
        dict set pads $name [lrange [dict get $pads $name] 0 end-[llength $removed]]
        set count [expr {-[llength $removed]}]
      } else {
        set count 0
      }
    }
    puts [format "padding round %d: %-26s mean %.3f ns against %.3f, %+d buffers" \
      $round $name $mean $target $count]
    dict set changes $name $count
    if {$count != 0} {
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {name mean} $means {
    set new_mean [tap_arrival $name $slow_corner]
    set count [dict get $changes $name]
    if {$count != 0 && abs($new_mean - $mean) > 0.01} {
      dict set stage_delays $name [expr {($new_mean - $mean) / $count}]
    }
    dict set means $name $new_mean
  }
}
set pad_count [tcl::mathop::+ {*}[lmap {name list} $pads {llength $list}]]
puts "padding: $pad_count buffers"
report_clock_latency -clock clk -include_internal_latency -digits 3 > $stage/latency_tree.rpt

# Repair leaves the trunk and the taps as they stand
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
report_clock_latency -clock clk -include_internal_latency -digits 3 > $stage/latency_tree.rpt

# Port budgets follow the tree
# The shift enable is left free while repairing, so that the scan paths get
# hold repair too.
set clock_tree_built 1
source $flow_common/constraints.tcl
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# Repair at both corners
repair_design
# Setup repair would take out port buffers, which every port needs, so it
# removes no buffer.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt

write_db  $stage/$design.odb
write_def $stage/$design.def

# Reports
estimate_parasitics -placement
source $flow_top/reports.tcl
