# ECO 2 connections on release 2.1's final top: spares joined, nets cut, routing plan
source $::env(FLOW_SETTINGS)
set flow_eco    [file dirname [file normalize [info script]]]
set flow_common [file dirname $flow_eco]/common
source $flow_eco/settings.tcl
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/eco
set macro_masters {}
file mkdir $stage

source $flow_common/kit.tcl
read_db $::env(FLOW_START_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Lookups
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [plain [$inst getName]]
    if {[string first "$name\$" $inst_name] == 0 && [$inst findITerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# Chain lists name cells without the database's escapes
proc find_inst {name} {
  return [$::block findInst [string map {[ \\[ ] \\]} [plain $name]]]
}

proc q_net {name} {
  return [[[register $name] findITerm Q] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# A net and every net behind buffers on it
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# Distance from a point to the nearest pin of a net
proc net_distance {net point} {
  set best 1e12
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [centre [$iterm getInst]] $point])}]
  }
  return $best
}

# The nearest of some nets with a load to spare. A net whose stub found no
# clean way in an earlier try is left out.
set avoid {}
if {[info exists ::env(FLOW_ECO_AVOID)]} {
  set avoid $::env(FLOW_ECO_AVOID)
}
proc nearest_net {nets point what} {
  set best ""
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
    if {[loads $net] >= $::eco_max_fanout || [plain [$net getName]] in $::avoid} {
      continue
    }
    set d [net_distance $net $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no net of $what has a load to spare"
  }
  return $best
}

# Layers of a net's wiring, with the count of shapes on each
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr layers [$layer getName]
        }
      }
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  return $layers
}

# Clock of a leaf, traced up through buffers and inverters to its root cell
proc clock_trace {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list root undriven]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::eco_clock_gate_masters} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list root [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list root "too deep"]
}

# Connection edits
# Each net is recorded once with its kind: gain (keeps its wiring and gets a
# stub from each new pin), cut (routed again whole) or new. A net that loses
# a pin is cut.
set kinds [dict create]
set new_pins [dict create]
proc mark {net kind} {
  set name [$net getName]
  if {![dict exists $::kinds $name] || $kind in {cut new}} {
    dict set ::kinds $name $kind
  }
}

proc take {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    mark $old cut
    $iterm disconnect
  }
  $iterm connect $net
  mark $net gain
  dict lappend ::new_pins [$net getName] $iterm
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  $net setSigType SIGNAL
  mark $net new
  return $net
}

# Spare group
# The clk group nearest the sequencer's state register serves the flag and
# the read term. Its flop must sit on a leaf that reaches the clock root
# without a clock gate. The group's first tie-low has a Metal4 wire in 21
# of the 24 groups, so the flop, inverter and buffer that it holds stay
# unused: cutting that net would change Via3 and Metal4.
set state_flop [register "$eco_state_register\[0\]"]
set main_root [lindex [clock_trace [[$state_flop findITerm CLK] getNet]] 1]
set group ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_flop_1$} [$inst getName] -> prefix]} {
    continue
  }
  lassign [clock_trace [[$inst findITerm CLK] getNet]] kind root
  if {$kind ne "root" || $root ne $main_root} {
    continue
  }
  set d [distance [centre $inst] [centre $state_flop]]
  if {$group eq "" || $d < $group_distance} {
    set group $prefix
    set group_distance $d
  }
}
if {$group eq ""} {
  error "eco: no spare group on the main clock"
}
proc spare {name} {
  set inst [$::block findInst "${::group}_$name"]
  if {$inst eq "NULL"} {
    error "eco: no spare ${::group}_$name"
  }
  return $inst
}
# The group's gates, ties and tie nets were kept from every repair by
# dont_touch, which also refuses these edits
foreach inst [$block getInsts] {
  if {[string match "${group}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
set flop [spare flop_1]
lassign [clock_trace [[$flop findITerm CLK] getNet]] kind root
puts [format "eco: group %s, %.1f um from %s, flop clock %s traced to %s" $group $group_distance \
  [plain [$state_flop getName]] [[[$flop findITerm CLK] getNet] getName] $root]

# Signals
set state_nets [list [q_net "$eco_state_register\[0\]"] [q_net "$eco_state_register\[1\]"]]
set arm_nets   [buffered_nets [q_net $eco_arm_register]]

# The select of 0x012 is the partner of the frame-active bit in the read
# gate that brings it into the sibling bit of the read data
set read_pins {A1 A2 B1 B2}
proc read_cone {net depth} {
  set cells {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} {
    return $cells
  }
  set inst [$driver getInst]
  if {[$inst findITerm Q] ne "NULL"} {
    return $cells
  }
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[read_cone [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}
set sibling_cone [read_cone [[[register "$eco_read_register\[$eco_sibling_bit\]"] findITerm D] getNet] 6]
set active_nets [buffered_nets [q_net $eco_active_register]]
set select ""
foreach inst $sibling_cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ni $active_nets} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set index [lsearch -exact $read_pins $pin]
    if {$index < 0} {
      continue
    }
    set partner [lindex $read_pins [expr {$index ^ 1}]]
    if {$select ne "" && $select ne [[$inst findITerm $partner] getNet]} {
      error "eco: two selects for [plain $eco_active_register] in read bit $eco_sibling_bit"
    }
    set select [[$inst findITerm $partner] getNet]
    puts "eco: select of 0x012 [$select getName], partner of [$inst getName]/$pin"
  }
}
if {$select eq ""} {
  error "eco: no read gate takes [plain $eco_active_register] into read bit $eco_sibling_bit"
}
set select_nets [buffered_nets $select]

# The read bit's last gate drives a buffer into the holding register, and
# the flag's term goes in between
set read_d [[[register "$eco_read_register\[$eco_flag_bit\]"] findITerm D] getNet]
set read_buffer [[$read_d getFirstOutput] getInst]
if {![is_buffer $read_buffer]} {
  error "eco: read bit $eco_flag_bit has no buffer in front of its register"
}
set read_term [[$read_buffer findITerm A] getNet]

# Flag: next state and flop
# d = release | (q & !arm), with release = state[1] & state[0]. The mux
# keeps its A1 on its tie-low, so that it gives q & !arm.
set q_out  [new_net eco2_abandoned_q]
set hold   [new_net eco2_abandoned_hold]
set d_bar  [new_net eco2_abandoned_dn]
set d      [new_net eco2_abandoned_d]
take [$flop findITerm Q]          $q_out
take [[spare mux]   findITerm A0] $q_out
take [[spare mux]   findITerm S]  [nearest_net $arm_nets [centre [spare mux]] "ARM"]
take [[spare mux]   findITerm X]  $hold
take [[spare aoi]   findITerm A1] [lindex $state_nets 1]
take [[spare aoi]   findITerm A2] [lindex $state_nets 0]
take [[spare aoi]   findITerm B1] $hold
take [[spare aoi]   findITerm Y]  $d_bar
take [[spare inv_1] findITerm A]  $d_bar
take [[spare inv_1] findITerm Y]  $d
take [$flop findITerm D]          $d

# Read term: bit = old | (q & select), with nor_1 as the inverter of old
# (its B input stays on its tie-low)
set term_n [new_net eco2_read_term_n]
set old_n  [new_net eco2_read_old_n]
set bit    [new_net eco2_read_data$eco_flag_bit]
take [[spare nand_0] findITerm A] $q_out
take [[spare nand_0] findITerm B] [nearest_net $select_nets [centre [spare nand_0]] "the 0x012 select"]
take [[spare nand_0] findITerm Y] $term_n
take [[spare nor_1]  findITerm A] $read_term
take [[spare nor_1]  findITerm Y] $old_n
take [[spare nand_1] findITerm A] $old_n
take [[spare nand_1] findITerm B] $term_n
take [[spare nand_1] findITerm Y] $bit
take [$read_buffer findITerm A]   $bit

# Reset and scan enable of the flop, from buffers that serve the
# sequencer's flops and still have a load to spare
foreach pin {RESET_B SCE} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match $eco_neighbour_pattern [plain [$inst getName]]] || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]
        && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  take [$flop findITerm $pin] [nearest_net $nets [centre $flop] "$pin of the sequencer"]
}

# Scan chain
# The flop goes between the two consecutive flops of a clk chain whose
# link passes nearest. The link's net is cut, so it must have no wiring
# above Metal3, and its next flop's scan input must hang on the previous
# flop's output.
set chain_lines {}
set file [open $::env(FLOW_CHAINS)]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  lappend chain_lines $line
}
close $file
set previous ""
set link ""
foreach line $chain_lines {
  if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> k position name clock]} {
    set previous ""
    continue
  }
  set inst [find_inst $name]
  if {$previous ne "" && [lindex $previous 0] == $k && $inst ne "NULL" && $clock eq [lindex $previous 3]
      && [string first $main_root $clock] == 0} {
    set from [find_inst [lindex $previous 2]]
    set net [[$inst findITerm SCD] getNet]
    if {$from ne "NULL" && $net eq [[$from findITerm Q] getNet]} {
      set cut_layers [dict keys [wire_layers $net]]
      set d [expr {[distance [centre $from] [centre $flop]] + [distance [centre $inst] [centre $flop]]}]
      if {[llength [lsearch -all -inline -not -regexp $cut_layers {^(Metal[123]|Via[12])$}]] == 0
          && ($link eq "" || $d < [lindex $link 4])} {
        set link [list $k $position [lindex $previous 2] $name $d]
      }
    }
  }
  set previous [list $k $position $name $clock]
}
if {$link eq ""} {
  error "eco: no chain link on the main clock can take the flop"
}
lassign $link chain position from_name to_name link_distance
set from [find_inst $from_name]
set to   [find_inst $to_name]
take [$flop findITerm SCD] [[$from findITerm Q] getNet]
take [$to findITerm SCD] $q_out
puts [format "eco: chain %d between %s and %s, %.1f um round the flop" $chain $from_name $to_name $link_distance]

set file [open $stage/scan_chains.txt w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> k in out length] && $k == $chain} {
    set line "chain $k $in $out [expr {$length + 1}]"
  } elseif {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> k index name clock] && $k == $chain && $index >= $position} {
    if {$index == $position} {
      puts $file "$k $index [plain [$flop getName]] $clock"
    }
    set line "$k [expr {$index + 1}] $name $clock"
  }
  puts $file $line
}
close $file

# Metal revision
# The bit's load leaves the pair's tie-low for its tie-high.
set low  [$block findInst "$eco_revision_cells\\\[$eco_revision_bit\\\].u_low"]
set high [$block findInst "$eco_revision_cells\\\[$eco_revision_bit\\\].u_high"]
if {$low eq "NULL" || $high eq "NULL"} {
  error "eco: no revision pair for bit $eco_revision_bit"
}
set revision [[$low findITerm L_LO] getNet]
foreach cell [list $low $high] {
  $cell setDoNotTouch 0
}
$revision setDoNotTouch 0
mark $revision cut
# The tie-low takes over its partner's net of one pin, so that it keeps a
# connection as the unused tie-high did
set unused [[$high findITerm L_HI] getNet]
[$low findITerm L_LO] disconnect
if {$unused ne "NULL"} {
  [$high findITerm L_HI] disconnect
  [$low findITerm L_LO] connect $unused
}
[$high findITerm L_HI] connect $revision

# Nets asked to be routed again whole, as the mask compare's planted case
# does, skip the refusal below
set whole {}
if {[info exists ::env(FLOW_ECO_WHOLE)]} {
  foreach name $::env(FLOW_ECO_WHOLE) {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      error "eco: no net $name to route whole"
    }
    mark $net cut
    lappend whole [$net getName]
    puts "eco: $name routed again whole, as asked"
  }
}

# Touched nets and their wiring in release 2.1
# A cut net is routed again whole, so any wiring of it on Via3 or above
# would change a mask that the ECO keeps.
set plan [open $stage/route_plan.txt w]
set report [open $stage/touched.rpt w]
set refused {}
foreach name [lsort [dict keys $kinds]] {
  set net [$block findNet $name]
  set kind [dict get $kinds $name]
  set layers [wire_layers $net]
  set words {}
  dict for {layer count} $layers {
    lappend words "$layer $count"
  }
  puts $report [format "%-28s %-4s %2d pins  %s" $name $kind [llength [$net getITerms]] \
    [expr {[llength $words] ? [join $words {, }] : "no wiring"}]]
  if {$kind eq "cut" && $name ni $whole
      && [llength [lsearch -all -inline -not -regexp [dict keys $layers] {^(Metal[123]|Via[12])$}]] > 0} {
    lappend refused $name
  }
  if {$kind eq "gain"} {
    # Each new pin gets a stub to one of the pins within reach that the
    # net's own wiring already reaches, the nearest first, with the next
    # ones in reserve
    foreach iterm [dict get $new_pins $name] {
      set point [centre [$iterm getInst]]
      set targets {}
      foreach other [$net getITerms] {
        set d [distance [centre [$other getInst]] $point]
        if {$other ni [dict get $new_pins $name] && $d <= $eco_stub_reach} {
          lappend targets [list "[plain [[$other getInst] getName]] [[$other getMTerm] getName]" $d]
        }
      }
      set targets [lmap target [lsort -real -index 1 $targets] {lindex $target 0}]
      puts $plan "stub [plain $name] [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [join $targets { }]"
    }
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $plan "route [plain $name]"
    }
  }
}
close $plan
close $report
if {[llength $refused] > 0} {
  error "eco: cut nets with wiring above Metal3: $refused"
}
puts "eco: [dict size $kinds] nets touched, listed in $stage/touched.rpt"

# Used spares and their connections, for the spare check
set file [open $stage/used_spares.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match "${group}_*" [$inst getName]]} {
    continue
  }
  set used 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [plain [$net getName]]}]"
    if {$net ne "NULL" && [dict exists $kinds [$net getName]] && ![string match ${group}_low_* [$net getName]]} {
      set used 1
    }
  }
  if {$used} {
    puts $file "[plain [$inst getName]] [join $pins { }]"
  }
}
close $file

write_db  $stage/$design.patched.odb
write_def $stage/$design.patched.def
