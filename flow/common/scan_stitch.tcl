# Scan chain stitching by location
# Flops are grouped by clock root, dealt into chains of equal length by
# height, and each chain snakes through bands of its own area from east to
# west and back, so that it starts and ends near the east edge pins.
source $flow_common/scan_chains.tcl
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
set clocks [dict create]
for {set group 0} {$group < $scan_chain_count} {incr group} {
  set first [expr {$group * $total / $scan_chain_count}]
  set last  [expr {($group + 1) * $total / $scan_chain_count - 1}]
  set k [lindex $ports $group 0]
  dict set chains $k [end_on_reset [snake_bands [lrange $flops $first $last] $scan_band_height]]
  dict set clocks $k $scan_clock
}

foreach k [lsort -integer [dict keys $chains]] {
  stitch_chain $block $k [dict get $chains $k]
}
set removed [remove_dead_ties]
write_chain_list $chain_list $chains $clocks
puts "scan: [dict size $chains] chains on $scan_clock, lengths [lmap k [lsort -integer [dict keys $chains]] {llength [dict get $chains $k]}],\
  $removed tie cells removed"
