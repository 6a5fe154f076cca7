# Top scan chains through the partitions, stitched by location
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock root of a flop: an input port, or the first cell that is neither a
# buffer, an inverter nor a clock gate
proc top_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "too deep"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_swap_masters]} {
    continue
  }
  dict lappend domains [top_clock_root [$inst findITerm CLK]] [list $inst {*}[centre $inst]]
}
set register_root $scan_register_clock_port
if {![dict exists $domains $register_root] || [dict size $domains] != 2} {
  error "scan: expected the main clock and $register_root, found [dict keys $domains]"
}
set main_root [lindex [lsearch -all -inline -not -exact [dict keys $domains] $register_root] 0]

# Snake through bands of one area, west set first, so that a chain crosses
# the die at most once
proc snake {members band_height} {
  set west {}
  set east {}
  foreach member $members {
    if {[lindex $member 1] < $::die_width / 2} {
      lappend west $member
    } else {
      lappend east $member
    }
  }
  set ordered [lmap member [lsort -real -index 2 $west] {lindex $member 0}]
  if {[llength $east] == 0} {
    return $ordered
  }
  set bottom [lindex [lsort -real -index 2 $east] 0 2]
  set bands [dict create]
  foreach member $east {
    dict lappend bands [expr {int(([lindex $member 2] - $bottom) / $band_height)}] $member
  }
  foreach band [lsort -integer [dict keys $bands]] {
    set order [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $order -index 1 [dict get $bands $band]] {
      lappend ordered [lindex $member 0]
    }
  }
  return $ordered
}

# Reset of a flop, traced from RESET_B back through buffers and delay cells
# to a driver. Registers that the RTL keeps without a reset have a tie cell
# there.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# A chain ends on a flop with a reset, never on a synchronizer's first stage
proc clear_end {ordered} {
  for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $ordered $i]
    if {![string match $::sync_first_stage_pattern [$inst getName]] && [has_reset $inst]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: a chain segment has no flop with a reset to end on"
  }
  set keep [lindex $ordered $i]
  return [concat [lreplace $ordered $i $i] [list $keep]]
}

# Main chains
# Chain k runs from its scan input through a head of top flops into chain
# k mod 2 of partition k / 2, and out through a tail of top flops. The flops
# are dealt to the chains by height, so each chain's lie beside its partition.
set flops [lsort -real -index 2 [dict get $domains $main_root]]
set total [llength $flops]
set chains [dict create]
for {set k 0} {$k < $scan_main_chains} {incr k} {
  set members [lrange $flops [expr {$k * $total / $scan_main_chains}] \
    [expr {($k + 1) * $total / $scan_main_chains - 1}]]
  if {[llength $members] < 2} {
    error "scan: chain $k has [llength $members] top flops, at least 2 needed"
  }
  set ordered [snake $members $scan_band_height]
  set half [expr {([llength $ordered] + 1) / 2}]
  set partition [lindex $partition_instances [expr {$k / $partition_chains}]]
  dict set chains $k [list [lrange $ordered 0 [expr {$half - 1}]] \
    [list $partition [expr {$k % $partition_chains}]] [clear_end [lrange $ordered $half end]]]
}

# Register clock chain, the reg_clk flops alone
set ordered [clear_end [snake [dict get $domains $register_root] $scan_band_height]]
dict set chains $scan_register_chain [list $ordered {} {}]

# Stitch
# Tie cells that held the partition scan inputs and the scan outputs go
# once nothing else reads their net.
set old_nets {}
proc feed {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets $old
    $iterm disconnect
  }
  $iterm connect $net
}

foreach k [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $k] head segment tail
  set scan_in [$block findBTerm "$scan_in_port\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$k\]"]
    $scan_in connect $previous
  }
  foreach inst $head {
    feed [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }
  if {$segment ne ""} {
    lassign $segment partition chain
    set inst [$block findInst $partition]
    feed [$inst findITerm "$partition_scan_in\[$chain\]"] $previous
    set out [$inst findITerm "$partition_scan_out\[$chain\]"]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${partition}_scan_out_$chain"]
      $out connect $previous
    }
    foreach inst $tail {
      feed [$inst findITerm SCD] $previous
      set previous [[$inst findITerm Q] getNet]
    }
  }
  set scan_out [$block findBTerm "$scan_out_port\[$k\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $scan_out disconnect
  }
  $scan_out connect $previous
}

set removed 0
foreach net [lsort -unique $old_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

# Chain list for the shift simulation and the floorplan check. A partition
# chain stands as one line, INSTANCE:CHAIN, with the clock "partition".
set chain_file [open $chain_list w]
puts $chain_file "# chain position instance clock"
foreach k [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $k] head segment tail
  set root [expr {$segment eq "" ? $register_root : $main_root}]
  set entries [concat [lmap inst $head {list [$inst getName] $root}] \
    [expr {$segment eq "" ? {} : [list [list [join $segment :] partition]]}] \
    [lmap inst $tail {list [$inst getName] $root}]]
  puts $chain_file "chain $k $scan_in_port\[$k\] $scan_out_port\[$k\] [llength $entries]"
  set position 0
  foreach entry $entries {
    lassign $entry name clock
    puts $chain_file "$k $position [string map {\\ {}} $name] $clock"
    incr position
  }
}
close $chain_file
puts "scan: [dict size $chains] chains, main clock at $main_root, [llength $flops] and\
  [llength [dict get $domains $register_root]] top flops, $removed tie cells removed"
