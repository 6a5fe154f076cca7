# Scan chain building blocks for both levels' stitching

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

# A chain ends on a flop with a reset, never on a synchronizer's first
# stage, because its last flop drives the scan output in func as well
proc end_on_reset {ordered} {
  for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $ordered $i]
    if {![string match $::sync_first_stage_pattern [$inst getName]] && [has_reset $inst]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: a chain has no flop with a reset to end on"
  }
  set keep [lindex $ordered $i]
  return [concat [lreplace $ordered $i $i] [list $keep]]
}

# Bands of one height from the south, east to west and back
proc snake_bands {members band_height} {
  set bottom [lindex [lsort -real -index 2 $members] 0 2]
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {int(([lindex $member 2] - $bottom) / $band_height)}] $member
  }
  set ordered {}
  foreach band [lsort -integer [dict keys $bands]] {
    set order [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $order -index 1 [dict get $bands $band]] {
      lappend ordered [lindex $member 0]
    }
  }
  return $ordered
}

# Stitching
# A chain is a list of flops and partition chains, the latter given as
# {instance chain}. Nets left without loads are collected, so that their tie
# cells can go once every chain is stitched.
set scan_old_nets {}

proc scan_feed {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::scan_old_nets $old
    $iterm disconnect
  }
  $iterm connect $net
}

proc stitch_chain {block k elements} {
  set scan_in [$block findBTerm "$::scan_in_port\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::scan_in_port\[$k\]"]
    $scan_in connect $previous
  }
  foreach element $elements {
    if {[llength $element] == 2} {
      lassign $element partition chain
      set inst [$block findInst $partition]
      scan_feed [$inst findITerm "$::partition_scan_in\[$chain\]"] $previous
      set out [$inst findITerm "$::partition_scan_out\[$chain\]"]
      set previous [$out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${partition}_scan_out_$chain"]
        $out connect $previous
      }
      continue
    }
    scan_feed [$element findITerm SCD] $previous
    set previous [[$element findITerm Q] getNet]
  }
  set scan_out [$block findBTerm "$::scan_out_port\[$k\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    lappend ::scan_old_nets $old
    $scan_out disconnect
  }
  $scan_out connect $previous
}

proc remove_dead_ties {} {
  set removed 0
  foreach net [lsort -unique $::scan_old_nets] {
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
  set ::scan_old_nets {}
  return $removed
}

# Chain list for the shift simulation and the floorplan checks, names as
# the netlist writes them. A partition chain stands as one line,
# INSTANCE:CHAIN, with the clock "partition".
proc write_chain_list {path chains clocks} {
  set file [open $path w]
  puts $file "# chain position instance clock"
  foreach k [lsort -integer [dict keys $chains]] {
    set elements [dict get $chains $k]
    puts $file "chain $k $::scan_in_port\[$k\] $::scan_out_port\[$k\] [llength $elements]"
    set position 0
    foreach element $elements {
      if {[llength $element] == 2} {
        set name [join $element :]
        set clock partition
      } else {
        set name [string map {\\ {}} [$element getName]]
        set clock [dict get $clocks $k]
      }
      puts $file "$k $position $name $clock"
      incr position
    }
  }
  close $file
}
