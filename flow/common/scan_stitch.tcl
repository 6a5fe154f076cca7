# Scan chain stitching by location
# Flops are grouped by clock root, dealt into chains of equal length by
# height, and each chain snakes through bands of its own area from east to
# west and back, so that it starts and ends near the east edge pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_root {iterm} {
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
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A A0} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return [$inst getName]
    }
  }
  return "too deep"
}

# Reset of a flop, traced from RESET_B back through buffers and delay cells
# to a driver. A tie cell there means the flop has no reset.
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

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst $x $y]
}
if {[dict size $domains] != 1} {
  error "scan: chains of one clock expected, found [dict keys $domains]"
}
set scan_clock [lindex [dict keys $domains] 0]
set flops [lsort -real -index 2 [dict get $domains $scan_clock]]

# Chains by height, the lowest scan input port taking the lowest group
set ports {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set bterm [$block findBTerm "$scan_in_port\[$k\]"]
  set box [$bterm getBBox]
  lappend ports [list $k [expr {[$box yMin] / double($dbu)}]]
}
set ports [lsort -real -index 1 $ports]

set total [llength $flops]
set chains [dict create]
for {set group 0} {$group < $scan_chain_count} {incr group} {
  set first [expr {$group * $total / $scan_chain_count}]
  set last  [expr {($group + 1) * $total / $scan_chain_count - 1}]
  set members [lrange $flops $first $last]

  set bottom [lindex $members 0 2]
  set ordered {}
  set bands [dict create]
  foreach member $members {
    set band [expr {int(([lindex $member 2] - $bottom) / $scan_band_height)}]
    dict lappend bands $band $member
  }
  foreach band [lsort -integer [dict keys $bands]] {
    if {$band % 2 == 0} {
      set row [lsort -real -decreasing -index 1 [dict get $bands $band]]
    } else {
      set row [lsort -real -increasing -index 1 [dict get $bands $band]]
    }
    foreach member $row {
      lappend ordered [lindex $member 0]
    }
  }

  # A chain ends on a flop with a reset, never on a synchronizer's first stage
  set end [expr {[llength $ordered] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    set inst [lindex $ordered $i]
    if {![string match $sync_first_stage_pattern [$inst getName]] && [has_reset $inst]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: chain $group has no flop with a reset to end on"
  }
  if {$i != $end} {
    set keep [lindex $ordered $i]
    set ordered [lreplace $ordered $i $i]
    lappend ordered $keep
  }

  dict set chains [lindex $ports $group 0] $ordered
}

# Stitch
foreach k [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "$scan_in_port\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$k\]"]
    $scan_in connect $previous
  }
  foreach inst [dict get $chains $k] {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output leaves its tie cell for the last flop of the chain
  set scan_out [$block findBTerm "$scan_out_port\[$k\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
}

# Chain list for the shift simulation, names as the netlist writes them
set chain_file [open $chain_list w]
puts $chain_file "# chain position instance clock"
foreach k [lsort -integer [dict keys $chains]] {
  set ordered [dict get $chains $k]
  puts $chain_file "chain $k $scan_in_port\[$k\] $scan_out_port\[$k\] [llength $ordered]"
  set position 0
  foreach inst $ordered {
    puts $chain_file "$k $position [string map {\\ {}} [$inst getName]] $scan_clock"
    incr position
  }
}
close $chain_file
puts "scan: [dict size $chains] chains on $scan_clock, lengths [lmap k [lsort -integer [dict keys $chains]] {llength [dict get $chains $k]}]"
