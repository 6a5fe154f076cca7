# Top scan chains through the partitions, stitched by location
source $flow_common/scan_chains.tcl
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

# West set first, then bands, so that a chain crosses the die at most once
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
  if {[llength $east] > 0} {
    lappend ordered {*}[snake_bands $east $band_height]
  }
  return $ordered
}

# Main chains
# Chain k starts on the top's scan input register k, which the RTL puts
# between scan_in_i[k] and chain k mod 2 of partition k / 2, so that the
# partition pins have the same driver in the RTL and the netlist. The
# register's D and SCD both take the port, so it samples it in either mode.
# The chain then leaves the partition through the top flops dealt to it by
# height, so each chain's lie beside its partition.
set heads [dict create]
set main_flops {}
foreach member [dict get $domains $main_root] {
  set name [string map {\\ {}} [[lindex $member 0] getName]]
  if {[regexp $scan_head_pattern $name -> k]} {
    dict set heads $k [lindex $member 0]
  } else {
    lappend main_flops $member
  }
}
set expected {}
for {set k 0} {$k < $scan_main_chains} {incr k} {
  lappend expected $k
}
if {[lsort -integer [dict keys $heads]] ne $expected} {
  error "scan: scan input registers [lsort -integer [dict keys $heads]] found, 0 to [expr {$scan_main_chains - 1}] expected"
}
set flops [lsort -real -index 2 $main_flops]
set total [llength $flops]
set chains [dict create]
set clocks [dict create]
for {set k 0} {$k < $scan_main_chains} {incr k} {
  set members [lrange $flops [expr {$k * $total / $scan_main_chains}] \
    [expr {($k + 1) * $total / $scan_main_chains - 1}]]
  if {[llength $members] < 1} {
    error "scan: chain $k has no top flops after its partition chain"
  }
  set partition [lindex $partition_instances [expr {$k / $partition_chains}]]
  dict set chains $k [list [dict get $heads $k] [list $partition [expr {$k % $partition_chains}]] \
    {*}[end_on_reset [snake $members $scan_band_height]]]
  dict set clocks $k $main_root
}

# Register clock chain, the reg_clk flops alone
dict set chains $scan_register_chain [end_on_reset [snake [dict get $domains $register_root] $scan_band_height]]
dict set clocks $scan_register_chain $register_root

# Stitch
# Tie cells that held the partition scan inputs and the scan outputs go
# once nothing else reads their net.
foreach k [lsort -integer [dict keys $chains]] {
  stitch_chain $block $k [dict get $chains $k]
}
set removed [remove_dead_ties]
write_chain_list $chain_list $chains $clocks
puts "scan: [dict size $chains] chains, main clock at $main_root, [llength $flops] and\
  [llength [dict get $domains $register_root]] top flops, [dict size $heads] scan input registers,\
  $removed tie cells removed"
