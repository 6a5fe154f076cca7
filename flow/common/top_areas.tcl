# Areas of the top's own cells, in database units
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set column_bottom [$core yMax]
foreach name $partition_instances {
  set column_bottom [expr {min($column_bottom, [[[$block findInst $name] getBBox] yMin])}]
}
set ring_east [expr {[[[$block findInst $pll_instance] getBBox] xMax] + round($pll_ring * $dbu)}]
set areas [dict create \
  "east column" [list [expr {round(($die_width - $east_column_width) * $dbu)}] [$core yMin] [$core xMax] [$core yMax]] \
  "west margin" [list [$core xMin] $column_bottom [expr {round($west_margin * $dbu)}] [$core yMax]] \
  "clock logic" [list [$core xMin] [$core yMin] [expr {$ring_east + round($clock_logic_width * $dbu)}] $column_bottom]]

proc area_name {x y} {
  dict for {name box} $::areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return "plain areas"
}

proc inst_area {inst} {
  set box [$inst getBBox]
  return [area_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The partition pin that a net reaches, through buffers and inverters
proc partition_pin_of {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::partition_master} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        lappend nets [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      }
    }
  }
  return ""
}

# Moves each cell that stands outside its own area to the nearest point of
# it: gates in the plain areas to the east column or the clock logic, and
# the east column's units back into the column. An input register goes to
# the west margin's inner edge at the height of the partition pin that it
# feeds. Buffers stay, and detailed placement legalizes the rest.
proc move_into_areas {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"
        || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    set area [inst_area $inst]
    set name [$inst getName]
    set targets {}
    foreach pattern $::east_column_patterns {
      if {[string match $pattern $name] && $area ne "east column"} {
        set targets [list "east column"]
        foreach side $::pll_side_patterns {
          if {[string match $side $name]} {
            lappend targets "clock logic"
          }
        }
        if {$area in $targets} {
          set targets {}
        }
      }
    }
    set box [$inst getBBox]
    foreach pattern $::west_margin_patterns {
      if {![string match $pattern $name]} {
        continue
      }
      set pin [partition_pin_of [[$inst findITerm Q] getNet]]
      if {$pin eq ""} {
        continue
      }
      set pin_y [lindex [$pin getAvgXY] 2]
      if {$area ne "west margin" || abs([$box yMin] - $pin_y) > round($::input_register_reach * $::dbu)} {
        lassign [dict get $::areas "west margin"] x0 y0 x1 y1
        $inst setLocation [expr {$x1 - [$box dx]}] [expr {max($y0, $pin_y - [$box dy] / 2)}]
        incr moved
      }
    }
    if {$area eq "plain areas" && [llength $targets] == 0} {
      set targets [list "east column" "clock logic"]
    }
    if {[llength $targets] == 0} {
      continue
    }
    set best ""
    foreach target $targets {
      lassign [dict get $::areas $target] x0 y0 x1 y1
      set x [expr {min(max([$box xMin], $x0), $x1 - [$box dx])}]
      set y [expr {min(max([$box yMin], $y0), $y1 - [$box dy])}]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    $inst setLocation {*}[lrange $best 1 2]
    incr moved
  }
  return $moved
}
