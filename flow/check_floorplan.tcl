# Placed level against its floorplan and scan targets
source $::env(FLOW_SETTINGS)
source $::env(FLOW_TARGETS)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
  if {$ok} {
    puts [format "pass  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Layers of a net's routed wire, a via by its upper layer
source flow/wire_shapes.tcl
proc wire_layers {net} {
  set layers {}
  foreach shape [wire_shapes $net] {
    lappend layers [lindex $shape 0]
  }
  return [lsort -unique $layers]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]

# A routed layout is held to the routed band, a placed one to the placed band
set stage placed
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set stage routed
    break
  }
}
set low  [set utilization_${stage}_min]
set high [set utilization_${stage}_max]
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f %% (%s band %.0f to %.0f %%)" $utilization $stage $low $high]

# SRAM row
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    regexp $sram_channel_pattern [$inst getName] -> channel
    lappend srams [list $channel $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
result [expr {[llength $srams] == $sram_channels}] "SRAM count" "[llength $srams] of $sram_channels"

set previous_right ""
foreach entry $srams {
  lassign $entry channel inst
  set box [$inst getBBox]
  set name [$inst getName]
  result [expr {[$inst getOrient] eq $sram_orientation}] "SRAM $channel orientation" \
    "[$inst getOrient], pins face south only in $sram_orientation"
  result [expr {abs([$box yMax] - [$core yMax]) <= 1}] "SRAM $channel north edge" \
    [format "top at %.3f, core edge at %.3f" [um [$box yMax]] [um [$core yMax]]]
  if {$previous_right ne ""} {
    set gap [um [expr {[$box xMin] - $previous_right}]]
    result [expr {abs($gap - $sram_gap) < 0.01}] "SRAM $channel spacing" \
      [format "%.2f um to its west neighbour (planned %.1f)" $gap $sram_gap]
  } else {
    result [expr {abs([$box xMin] - [$core xMin]) <= 1}] "SRAM $channel west edge" \
      [format "left at %.3f, core edge at %.3f" [um [$box xMin]] [um [$core xMin]]]
  }
  set previous_right [$box xMax]

  # The channel's own logic lies under its SRAM
  regexp "^(.*?${channel}\[^0-9\])" $name -> prefix
  set sum 0.0
  set count 0
  foreach other [$block getInsts] {
    if {$other ne $inst && [string first $prefix [$other getName]] == 0} {
      set other_box [$other getBBox]
      set sum [expr {$sum + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count > 0} {
    set centre [expr {$sum / $count}]
    result [expr {$centre >= [$box xMin] && $centre <= [$box xMax]}] "channel $channel logic" \
      [format "%d cells of %s centred at x %.0f, SRAM spans %.0f to %.0f" $count $prefix \
        [um $centre] [um [$box xMin]] [um [$box xMax]]]
  } else {
    result 0 "channel $channel logic" "no cells named $prefix*"
  }
}

# Memory self-test
# The controller's named cells stand in the east end, and every named cell of
# a channel's local stage within reach of its SRAM's nearest BIST pin, the
# distance taken from the cell's outline to the pin's centre.
set east_x [expr {[$core xMax] - round($east_end_width * $dbu)}]
set controller 0
set outside {}
foreach inst [$block getInsts] {
  foreach pattern $east_end_patterns {
    if {[string match $pattern [$inst getName]]} {
      incr controller
      if {[[$inst getBBox] xMin] < $east_x} {
        lappend outside [$inst getName]
      }
      break
    }
  }
}
result [expr {$controller > 0 && [llength $outside] == 0}] "self-test controller" \
  [format "%d cells named %s, %d west of the east end at x %.0f %s" $controller $east_end_patterns \
    [llength $outside] [um $east_x] [lrange $outside 0 2]]

foreach entry $srams {
  lassign $entry channel sram
  set pins {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match $sram_bist_pins $pin] && $pin ne $sram_bist_clock_pin} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y]
    }
  }
  set pattern [format $mbist_stage_pattern $channel]
  set count 0
  set farthest 0
  set farthest_name ""
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set nearest ""
    foreach point $pins {
      lassign $point x y
      set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$nearest eq "" || $dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  result [expr {$count > 0 && [llength $pins] > 0 && [um $farthest] <= $mbist_stage_reach}] \
    "self-test stage $channel" [format "%d cells named %s, farthest %.1f um from a BIST pin (reach %.0f) %s" \
      $count $pattern [um $farthest] $mbist_stage_reach $farthest_name]
}

# Pins by edge
set west_names {}
foreach pattern $west_pins {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] || [string match "$pattern\\\[*" [$bterm getName]]} {
      lappend west_names [$bterm getName]
    }
  }
}
set wrong_side {}
set wrong_layer {}
set west_order {}
set layer_names [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set top_index [lsearch -exact $layer_names $top_signal_layer]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set pin_layer [$shape getTechLayer]
    }
  }
  if {$pin_layer eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  if {[$pin_layer getDirection] ne "HORIZONTAL" || [$pin_layer getRoutingLevel] < 2
      || [lsearch -exact $layer_names [$pin_layer getName]] > $top_index} {
    lappend wrong_layer "$name on [$pin_layer getName]"
  }
  if {$name in $west_names} {
    if {[$box xMin] != [$die xMin]} {
      lappend wrong_side "$name not on the west edge"
    }
    lappend west_order [list $name [$box yMin]]
  } elseif {[$box xMax] != [$die xMax]} {
    lappend wrong_side "$name not on the east edge"
  }
}
result [expr {[llength $wrong_side] == 0}] "pin sides" \
  "[llength $west_order] west, [expr {$signal_pins - [llength $west_order]}] east [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] "pin layers" "horizontal layers up to $top_signal_layer [lrange $wrong_layer 0 4]"

set by_name [lmap entry [lsort -dictionary -index 0 $west_order] {lindex $entry 1}]
set sorted [lsort -integer $by_name]
result [expr {$by_name eq $sorted}] "west pin order" "bits rise from south to north in channel order"

# Routing layers
set signal_top [lindex $signal_layers 1]
result [expr {$signal_top eq $top_signal_layer}] "signal layers" "[join $signal_layers -], limit $top_signal_layer"
set high_wires {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set layers [wire_layers $net]
  if {[llength $layers] > 0} {
    incr routed
  }
  foreach layer_name $layers {
    if {[lsearch -exact $layer_names $layer_name] > $top_index} {
      lappend high_wires [$net getName]
      break
    }
  }
}
result [expr {[llength $high_wires] == 0}] "signal wires" \
  "none above $top_signal_layer, $routed routed nets read [lrange $high_wires 0 4]"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend supply_layers TopMetal2
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq $top_supply_layer}] "supply layers" "pins on $supply_layers, top $top_supply_layer"

# Keep-outs around macros, if the level has any
if {[info exists keep_out_rings]} {
  foreach {master ring} $keep_out_rings {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set box [$inst getBBox]
      set margin [expr {round($ring * $dbu)}]
      set inside 0
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [[$other getMaster] getType] ne "BLOCK"
            && [$other_box xMax] > [$box xMin] - $margin && [$other_box xMin] < [$box xMax] + $margin
            && [$other_box yMax] > [$box yMin] - $margin && [$other_box yMin] < [$box yMax] + $margin} {
          incr inside
        }
      }
      result [expr {$inside == 0}] "keep-out [$inst getName]" "$inside cells within $ring um"
    }
  }
}

# Scan chains
set chains [dict create]
set clocks [dict create]
set file [open $::env(FLOW_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "chain *" $line]} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain position name clock]} {
    result 0 "chain list" "cannot read: $line"
    continue
  }
  dict lappend chains $chain $name
  dict set clocks $chain $clock 1
}
close $file

set lengths [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]
result [expr {[dict size $chains] == $scan_chain_count}] "chain count" "[dict size $chains] of $scan_chain_count"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {$spread <= 1}] "chain balance" "lengths $lengths"
foreach chain [dict keys $clocks] {
  result [expr {[dict size [dict get $clocks $chain]] == 1}] "chain $chain clock" [dict keys [dict get $clocks $chain]]
}

# Spare flops stay out of the chains, and the spare check counts them
set spare_pattern {spare_*}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match $spare_pattern [$inst getName]]} {
    incr scan_flops
  }
}
set listed_spares {}
dict for {chain names} $chains {
  lappend listed_spares {*}[lsearch -all -inline -glob $names $spare_pattern]
}
set listed [tcl::mathop::+ {*}$lengths]
result [expr {$listed == $scan_flops && [llength $listed_spares] == 0}] "chain coverage" \
  "$listed listed, $scan_flops scan flops placed, [llength $listed_spares] spares listed [lrange $listed_spares 0 2]"

# Source of a net through buffers and pairs of inverters
# Timing repair in a routed partition rebuffers scan paths with inverter
# pairs and delay cells, which count as buffers here.
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName] -> kind]} {
      set found "[$inst getName]/[[$driver getMTerm] getName]"
      return [expr {$inverted ? "$found inverted" : $found}]
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach chain [lsort -integer [dict keys $chains]] {
  set previous "$scan_in_port\[$chain\]"
  set broken {}
  foreach name [dict get $chains $chain] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      lappend broken "$name missing"
      break
    }
    if {[source_of [[$inst findITerm SCD] getNet]] ne $previous} {
      lappend broken "$name not fed by its predecessor"
    }
    set previous "[$inst getName]/Q"
  }
  set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  if {[source_of $out_net] ne $previous} {
    lappend broken "$scan_out_port\[$chain\] not driven by the last flop"
  }
  set last [lindex [dict get $chains $chain] end]
  if {[string match $sync_first_stage_pattern $last]} {
    lappend broken "ends on synchronizer stage $last"
  }
  result [expr {[llength $broken] == 0}] "chain $chain order" "[llength [dict get $chains $chain]] flops [lrange $broken 0 2]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
