# Channel seed placement
# Every cell starts in the column under its own channel's SRAM, and global
# placement spreads them from there. From a blank start the placer swapped
# two channels, which only their SRAM pins tell apart.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
expr {srand(1)}

set channel_of [dict create]
set columns [dict create]
set logic_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp $sram_channel_pattern [$inst getName] -> channel
  regexp "^(.*?${channel}\[^0-9\])" [$inst getName] -> prefix
  set box [$inst getBBox]
  dict set columns $channel [list $prefix [$box xMin] [$box xMax]]
  set logic_top [expr {min($logic_top, [$box yMin])}]
}

# Named cells by their channel's prefix, and those of the east end
set unassigned {}
set east_end {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  set found ""
  foreach pattern $east_end_patterns {
    if {[string match $pattern $name]} {
      set found east
    }
  }
  if {$found eq "east"} {
    lappend east_end $inst
    continue
  }
  dict for {channel column} $columns {
    if {[string first [lindex $column 0] $name] == 0} {
      set found $channel
    }
  }
  if {$found ne ""} {
    dict set channel_of $inst $found
  } else {
    lappend unassigned $inst
  }
}

# Other cells take the channel that most of their small nets lead to
for {set pass 0} {$pass < 8 && [llength $unassigned] > 0} {incr pass} {
  set still {}
  set found [dict create]
  foreach inst $unassigned {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $channel_of $neighbour]} {
          dict incr votes [dict get $channel_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found $inst $best
  }
  set channel_of [dict merge $channel_of $found]
  set unassigned $still
}

# Spread each channel over its column, the rest over the east end
set bottom [$core yMin]
set height [expr {$logic_top - $bottom}]
dict for {inst channel} $channel_of {
  lassign [dict get $columns $channel] prefix x0 x1
  set x [expr {int($x0 + rand() * ($x1 - $x0))}]
  set y [expr {int($bottom + rand() * $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set east [expr {[$core xMax] - round($east_end_width * $dbu)}]
foreach inst [concat $unassigned $east_end] {
  set x [expr {int($east + rand() * ([$core xMax] - $east))}]
  set y [expr {int($bottom + rand() * $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "seed: [dict size $channel_of] cells in channel columns, [expr {[llength $unassigned] + [llength $east_end]}] at the east end"
