# Partition clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW_SETTINGS)
source $::env(FLOW_BACKEND_SETTINGS)
source $::env(FLOW_HOOKS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/cts
set sdc_file $::env(FLOW_SDC)
file mkdir $stage

source $flow_common/kit_corners.tcl
read_db $::env(FLOW_DIR)/place/$design.odb
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
set_dont_use $repair_dont_use

# Port buffers
# Every port that switches meets a buffer first, so the top sees one small
# known load and driver at each pin. Ports under case analysis stay bare.
buffer_ports -inputs -outputs
detailed_placement

# Tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[clock_tree_bounds $cts_max_skew $cts_max_slew]
estimate_parasitics -placement

# SRAM clock lead
# The builder balances each SRAM clock pin with the registers. The pin is
# moved up its branch, one buffer at a time, to the first net that leads the
# SRAM's read data registers by the planned amount and has room for its
# loads. A buffer left with no load goes. The BIST clock pin shares the
# functional one's net in the RTL and moves with it, so that the BIST pins
# are timed from the same edge. Where the BIST pins switch, it must be on the
# clock, or their hold would go untimed.
source $flow_common/arrival.tcl
set block [ord::get_db_block]
set slow_corner [lindex $corner_names 0]
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  set name [get_full_name $sram]
  regexp $sram_channel_pattern $name -> channel
  set registers [get_pins [format $sram_read_register_pattern $channel]/CLK]
  set register_arrival [tcl::mathfunc::min {*}[lmap pin $registers {rise_arrival $pin $slow_corner}]]

  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm A_CLK]
  set leaf_net [$clock_iterm getNet]
  set clock_iterms [list $clock_iterm]
  set bist_switching 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match $sram_bist_pins [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set tied [expr {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    if {[[$iterm getMTerm] getName] eq $sram_bist_clock_pin} {
      if {!$tied} {
        lappend clock_iterms $iterm
      }
    } elseif {!$tied} {
      set bist_switching 1
    }
  }
  if {$bist_switching && [llength $clock_iterms] == 1} {
    error "SRAM $channel: BIST pins switch, but $sram_bist_clock_pin is on no clock"
  }

  # Pins and buffers that serve this SRAM alone leave with the move, so they
  # count as room on the net that takes the clock pins
  set ours [lmap iterm $clock_iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set pending [lsort -unique [lmap iterm $clock_iterms {$iterm getNet}]]
  while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set alone 1
      foreach iterm [$net getITerms] {
        set pin_name [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$iterm ne $driver && $pin_name ni $ours} {
          set alone 0
        }
      }
      if {$alone} {
        lappend ours "[[$driver getInst] getName]/A"
        lappend next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set pending [lsort -unique $next]
  }

  set net $leaf_net
  set target ""
  while {$target eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$net getFirstOutput]
    if {$upper_driver eq "NULL"} {
      break
    }
    set pin_name "[[$upper_driver getInst] getName]/[[$upper_driver getMTerm] getName]"
    set lead [expr {$register_arrival - [rise_arrival [get_pins $pin_name] $slow_corner]}]
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $upper_driver
          && [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $ours} {
        incr loads
      }
    }
    if {$lead >= $sram_clock_lead_min && $lead <= $sram_clock_lead_max
        && $loads + [llength $clock_iterms] <= $cts_cluster_size} {
      set target $net
    } elseif {$lead > $sram_clock_lead_max} {
      break
    }
  }
  if {$target eq ""} {
    error "SRAM $channel clock: no branch net leads by $sram_clock_lead_min to $sram_clock_lead_max ns"
  }
  set leaf_nets {}
  foreach iterm $clock_iterms {
    lappend leaf_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
  }
  puts "SRAM $channel clock: [lmap iterm $clock_iterms {[$iterm getMTerm] getName}] moved from\
    [lsort -unique [lmap net $leaf_nets {$net getName}]] to [$target getName]"

  foreach leaf_net [lsort -unique $leaf_nets] {
    while {[$leaf_net getITermCount] == 1} {
      set buffer [[$leaf_net getFirstOutput] getInst]
      set upper_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf_net
      set leaf_net $upper_net
    }
  }
}
estimate_parasitics -placement
report_clock_latency -clock clk -corner $slow_corner -digits 3 > $stage/latency_tree.rpt

# Port budgets follow the tree
# The shift enable is left free while repairing, so that the scan paths get
# hold repair too.
set clock_tree_built 1
source $flow_common/constraints.tcl
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
source $flow_common/supplies.tcl
detailed_placement
check_placement -verbose -report_file_name $stage/placement.rpt

# Reports
estimate_parasitics -placement
source $flow_common/stage_reports.tcl

write_db  $stage/$design.odb
write_def $stage/$design.def
