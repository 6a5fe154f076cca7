# ECO 1: the stall counter on release 1.0's routed top, after its hold ECO and before fill
# Release 1.0's hold-ECO stage lies beside this build folder.
set stage_name  eco
set input_stage ../acq_top/eco
source [file dirname [file dirname [file normalize [info script]]]]/top/session.tcl
set flow_eco [file dirname [file normalize [info script]]]
source $flow_eco/settings.tcl
source $::env(FLOW_ECO_CONES)

# Parasitics of release 1.0 at slow and fast, one nominal file scaled
proc read_corner_spefs {nominal_file} {
  set file [open $nominal_file]
  set nominal [read $file]
  close $file
  foreach {name cells sram} $::repair_corners {
    set scale [dict get $::extraction_scale $cells]
    if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
      error "no capacitance unit of 1 PF in $nominal_file"
    }
    set file [open $::stage/${::design}_$cells.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $name $::stage/${::design}_$cells.spef
  }
}
read_corner_spefs $::env(FLOW_DIR)/$input_stage/$design.spef
report_checks -from [get_ports rec_ready_i] -path_delay max -corner slow -fields {slew cap fanout} \
  -digits 3 > $stage/rec_ready_before.rpt
set rec_ready_before [get_property [lindex [find_timing_paths -from [get_ports rec_ready_i] -path_delay max] 0] slack]

# Cells of release 1.0
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental

# Lookups
# A register's name is its signal's, with a bit and a suffix of synthesis.
# The database keeps brackets in names escaped.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} [plain $name]]
}

proc named {name prefix} {
  set name [plain $name]
  return [expr {$name eq $prefix || [string first "$prefix\$" $name] == 0 || [string first "$prefix\[" $name] == 0}]
}

proc register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[named $name $prefix] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $prefix"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets that carry one signal: the net and every net behind buffers on it
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# The first net up a chain of buffers from a net
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: no root within 64 buffers of [$net getName]"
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

# Distance of a net from a point: from its nearest pin, or from its driver
# where the new load is to hang on that buffer
proc net_distance {net point {from pins}} {
  if {$from eq "driver" && [$net getFirstOutput] ne "NULL"} {
    return [distance [centre [[$net getFirstOutput] getInst]] $point]
  }
  set best 1e12
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [centre [$iterm getInst]] $point])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    set best [expr {min($best, [distance $at $point])}]
  }
  return $best
}

# The nearest of some nets that still has a load to spare
proc nearest_net {nets point what {from pins}} {
  set best ""
  set best_distance 1e12
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
    if {[loads $net] >= $::eco_max_fanout} {
      continue
    }
    set d [net_distance $net $point $from]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no net of $what has a load to spare"
  }
  return $best
}

# Touched nets lose their wires before the incremental route. Every net
# touched in any step is checked for antennas at the end.
set touched [dict create]
set ever_touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
    dict set ::ever_touched [$net getName] $net
  }
}

proc join_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set added {}
proc add_cell {master name point} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $inst setLocation [expr {round([lindex $point 0] * $::dbu)}] [expr {round([lindex $point 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  touch $net
  return $net
}

set db [ord::get_db]

# Groups and their anchors
set group_of [dict create]
set anchors [dict create]
foreach {group prefixes anchor} $eco_groups {
  dict set anchors $group [register $anchor]
  foreach prefix $prefixes {
    dict set group_of $prefix $group
  }
}
proc group_of_register {name} {
  dict for {prefix group} $::group_of {
    if {[named $name $prefix]} {
      return $group
    }
  }
  error "eco: register $name is in no group"
}

# A copied gate belongs to the group of the first register whose cone holds it
set gate_master [dict create]
foreach gate $eco_gates {
  lassign $gate name master output inputs
  dict set gate_master $name $gate
}
set gate_group [dict create]
proc claim {reference group} {
  lassign $reference kind name
  if {$kind ne "cell" || [dict exists $::gate_group $name]} {
    return
  }
  dict set ::gate_group $name $group
  foreach input [lindex [dict get $::gate_master $name] 3] {
    claim [lindex $input 1] $group
  }
}
foreach register $eco_registers {
  lassign $register name master inputs
  foreach input $inputs {
    claim [lindex $input 1] [group_of_register $name]
  }
}

# New registers and gates
# Each stands first at its group's anchor, and legalization spreads them.
set new_registers [dict create]
foreach register $eco_registers {
  lassign $register name master inputs
  set twin [dict get $scan_swap_masters $master]
  set inst [add_cell $twin $name [centre [dict get $anchors [group_of_register $name]]]]
  set q_net [add_net [regsub {\$.*$} $name {}]]
  [$inst findITerm Q] connect $q_net
  dict set new_registers $name $inst
}
set gate_output [dict create]
set new_gates [dict create]
foreach gate $eco_gates {
  lassign $gate name master output inputs
  set base [string trim $name _]
  set inst [add_cell $master $eco_prefix$base [centre [dict get $anchors [dict get $gate_group $name]]]]
  set net [add_net ${eco_prefix}n$base]
  [$inst findITerm $output] connect $net
  dict set gate_output $name $net
  dict set new_gates $name $inst
}

# Read data
# The select is the address decode of 0x015 without a channel read, built
# here, since the copy's read mux differs from release 1.0's in every gate.
set read_anchor [centre [register [format $eco_read_register 0]]]
set zeros [list [[[register $eco_channel_done] findITerm Q] getNet]]
set ones {}
for {set bit 0} {$bit < $eco_address_bits} {incr bit} {
  set net [[[register [format $eco_address_register $bit]] findITerm Q] getNet]
  if {($eco_read_address >> $bit) & 1} {
    lappend ones $net
  } else {
    lappend zeros $net
  }
}
if {[llength $zeros] != 8 || [llength $ones] != 3} {
  error "eco: the select is built for 8 low and 3 high inputs, not [llength $zeros] and [llength $ones]"
}
set decode {}
foreach {index master signals} [list 0 sg13g2_nor4_1 [lrange $zeros 0 3] 1 sg13g2_nor4_1 [lrange $zeros 4 7] \
                                     2 sg13g2_and3_1 $ones] {
  set inst [add_cell $master ${eco_prefix}select_decode$index $read_anchor]
  foreach pin {A B C D} net $signals {
    if {$net ne ""} {
      join_net [$inst findITerm $pin] $net
    }
  }
  set out [add_net ${eco_prefix}select_decode${index}_out]
  [$inst findITerm [expr {$master eq "sg13g2_and3_1" ? "X" : "Y"}]] connect $out
  lappend decode $out
}
set selects {}
for {set copy 0} {$copy * $eco_select_loads < $eco_read_bits} {incr copy} {
  set inst [add_cell sg13g2_and3_1 ${eco_prefix}select$copy $read_anchor]
  foreach pin {A B C} net $decode {
    join_net [$inst findITerm $pin] $net
  }
  set net [add_net ${eco_prefix}select${copy}_out]
  [$inst findITerm X] connect $net
  lappend selects $net
}

# Each read data bit takes its count bit through its merged gate
set removed {}
for {set bit 0} {$bit < $eco_read_bits} {incr bit} {
  set flop [register [format $eco_read_register $bit]]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set driver [[$old_net getFirstOutput] getInst]
  set select [lindex $selects [expr {$bit / $eco_select_loads}]]
  set count [[[register [format $eco_count_register $bit]] findITerm Q] getNet]
  set signals [dict create select $select count $count]
  set master [[$driver getMaster] getName]
  set point [centre $driver]
  if {[dict exists $eco_merge_masters $master] && [loads $old_net] == 1} {
    lassign [dict get $eco_merge_masters $master] new_master pin_map added_pins
    if {"nterm" in $added_pins} {
      set term [add_cell $eco_term_master ${eco_prefix}read_term$bit $point]
      join_net [$term findITerm A] $select
      join_net [$term findITerm B] $count
      set term_net [add_net ${eco_prefix}read_term${bit}_out]
      [$term findITerm Y] connect $term_net
      dict set signals nterm $term_net
    }
    set merged [add_cell $new_master ${eco_prefix}read_merge$bit $point]
    foreach {old_pin new_pin} $pin_map {
      join_net [$merged findITerm $new_pin] [[$driver findITerm $old_pin] getNet]
    }
    foreach {new_pin signal} $added_pins {
      join_net [$merged findITerm $new_pin] [dict get $signals $signal]
    }
    foreach iterm [$driver getITerms] {
      touch [$iterm getNet]
    }
    set output [expr {[string match *a21o* $new_master] ? "X" : "Y"}]
    lappend removed [list [plain [$driver getName]] $master]
    odb::dbInst_destroy $driver
    [$merged findITerm $output] connect $old_net
  } else {
    set merged [add_cell $eco_insert_master ${eco_prefix}read_merge$bit $point]
    join_net [$merged findITerm A1] $select
    join_net [$merged findITerm A2] $count
    set new_net [add_net ${eco_prefix}read_data$bit]
    join_net $d_pin $new_net
    join_net [$merged findITerm B1] $old_net
    [$merged findITerm X] connect $new_net
  }
}
puts "eco: [llength $removed] read mux gates replaced, [expr {$eco_read_bits - [llength $removed]}] gates put in front"

# Legalization with every cell of release 1.0 locked, and the cells of
# earlier steps too where given
proc legalize {{locked {}}} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {([dict exists $::start_cells $name] || [dict exists $locked $name]) && ![[$inst getMaster] isBlock]} {
      dict set status $name [list [$inst getPlacementStatus] [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      lassign [dict get $status $name] placement location
      $inst setPlacementStatus $placement
      if {[$inst getLocation] ne $location} {
        error "eco: $name moved in legalization"
      }
    }
  }
}
source $flow_common/supplies.tcl
legalize

# Inputs of the copied gates and registers, each from the nearest net of its signal
proc source_net {reference point} {
  lassign $reference kind name
  switch $kind {
    cell {
      return [dict get $::gate_output $name]
    }
    register {
      if {[dict exists $::new_registers $name]} {
        return [[[dict get $::new_registers $name] findITerm Q] getNet]
      }
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name of the copy is not in release 1.0"
      }
      return [nearest_net [buffered_nets [[$inst findITerm Q] getNet]] $point $name]
    }
    port {
      return [nearest_net [buffered_nets [[$::block findBTerm $name] getNet]] $point $name]
    }
  }
  error "eco: unknown source $reference"
}
foreach gate $eco_gates {
  lassign $gate name master output inputs
  set inst [dict get $new_gates $name]
  foreach input $inputs {
    join_net [$inst findITerm [lindex $input 0]] [source_net [lindex $input 1] [centre $inst]]
  }
}
foreach register $eco_registers {
  lassign $register name master inputs
  set inst [dict get $new_registers $name]
  foreach input $inputs {
    join_net [$inst findITerm [lindex $input 0]] [source_net [lindex $input 1] [centre $inst]]
  }
}

# Reset and scan enable
# Each flop joins the nearest buffer output of its anchor's nets with a
# load to spare.
dict for {name inst} $new_registers {
  set anchor [dict get $anchors [group_of_register $name]]
  foreach pin {RESET_B SCE} {
    set nets [buffered_nets [buffer_root [[$anchor findITerm $pin] getNet]]]
    join_net [$inst findITerm $pin] [nearest_net $nets [centre $inst] "$pin of [$anchor getName]" driver]
  }
}

# Clock
# A flop joins the nearest leaf of the main tree with a load to spare. Each
# leaf is traced to the root, and one behind a clock gate is refused.
proc clock_trace {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [list root [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : "undriven"}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::eco_clock_gate_masters} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      return [list root "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list root "too deep"]
}

set main_root [lindex [clock_trace [[[dict get $anchors readout] findITerm CLK] getNet]] 1]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
set forced ""
if {[info exists ::env(FLOW_ECO_FORCE_LEAF)]} {
  set forced [$block findNet $::env(FLOW_ECO_FORCE_LEAF)]
}
set refused [dict create]
dict for {name inst} $new_registers {
  set point [centre $inst]
  set candidates {}
  foreach net [expr {$forced ne "" ? [list $forced] : $leaves}] {
    if {[loads $net] < $eco_max_fanout} {
      lappend candidates [list $net [net_distance $net $point driver]]
    }
  }
  set chosen ""
  foreach candidate [lsort -real -index 1 $candidates] {
    set net [lindex $candidate 0]
    lassign [clock_trace $net] kind at
    if {$kind eq "gate"} {
      puts "eco: leaf [$net getName] refused, clock gate $at on its way to the root"
      dict set refused [$net getName] $at
      continue
    }
    if {$at ne $main_root} {
      continue
    }
    set chosen $net
    break
  }
  if {$chosen eq ""} {
    error "eco: no leaf of the main tree for $name"
  }
  join_net [$inst findITerm CLK] $chosen
}
puts "eco: [dict size $refused] gated leaves refused on the way"

# Scan chains
# Each group is appended to the clk chain whose tail lies nearest, ordered
# by nearest neighbour from that tail. The chain still ends on a flop with
# a reset, since every new flop has one.
set chain_lines {}
set chain_tails [dict create]
set file [open $::env(FLOW_CHAINS)]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  lappend chain_lines $line
  if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> k position name clock] && $clock ne $scan_register_clock_port} {
    dict set chain_tails $k [list $position $name $clock]
  }
}
close $file
# The load of a chain's scan-out path that the appended flops take over: the
# path runs from the tail back through buffers, and only its part that
# serves the scan output alone moves. A buffer that also feeds the tail's
# functional loads stays.
proc scan_out_sink {k tail} {
  set sink [$::block findBTerm "$::scan_out_port\[$k\]"]
  set net [$sink getNet]
  set q_net [[$tail findITerm Q] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $q_net || [loads $net] > 1} {
      return $sink
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      error "eco: scan output $k does not reach its tail through buffers"
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  error "eco: scan output $k does not reach its tail within 64 buffers"
}

set appended [dict create]
foreach {group prefixes anchor} $eco_groups {
  set flops {}
  dict for {name inst} $new_registers {
    if {[group_of_register $name] eq $group} {
      lappend flops $inst
    }
  }
  set anchor_point [centre [dict get $anchors $group]]
  set best ""
  dict for {k tail} $chain_tails {
    set d [distance [centre [$block findInst [lindex $tail 1]]] $anchor_point]
    if {$best eq "" || $d < $best_distance} {
      set best $k
      set best_distance $d
    }
  }
  lassign [dict get $chain_tails $best] position tail_name clock
  set tail [$block findInst $tail_name]
  set sink [scan_out_sink $best $tail]
  set previous [[$tail findITerm Q] getNet]
  set here [centre $tail]
  while {[llength $flops] > 0} {
    set next [lindex [lsort -real -index 1 [lmap flop $flops {list $flop [distance [centre $flop] $here]}]] 0 0]
    set flops [lsearch -all -inline -not -exact $flops $next]
    join_net [$next findITerm SCD] $previous
    set previous [[$next findITerm Q] getNet]
    set here [centre $next]
    incr position
    dict lappend appended $best "$best $position [plain [$next getName]] $clock"
    dict set chain_tails $best [list $position [plain [$next getName]] $clock]
  }
  if {[string match *dbBTerm* $sink]} {
    touch [$sink getNet]
    $sink disconnect
    $sink connect $previous
  } else {
    join_net $sink $previous
  }
  touch $previous
}
set file [open $stage/scan_chains.txt w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> k in out length] && [dict exists $appended $k]} {
    set line "chain $k $in $out [expr {$length + [llength [dict get $appended $k]]}]"
  }
  puts $file $line
  if {[regexp {^(\d+) (\d+) } $line -> k position] && [dict exists $appended $k]
      && $position == [lindex [split [lindex [dict get $appended $k] 0]] 1] - 1} {
    puts $file [join [dict get $appended $k] "\n"]
  }
}
close $file
dict for {k lines} $appended {
  puts "eco: chain $k gains [llength $lines] flops"
}

# Long nets
# A new net longer than the repeater distance is cut into even segments
# with a buffer each. Nets of release 1.0 that a new load joins keep their
# own tree, since each load joined the nearest of their pins.
set repeaters 0
proc repeat_sink {sink} {
  set net [$sink getNet]
  set from [centre [[$net getFirstOutput] getInst]]
  set to [centre [$sink getInst]]
  set length [distance $from $to]
  set count [expr {int(ceil($length / $::eco_repeater_distance)) - 1}]
  set previous $net
  for {set i 1} {$i <= $count} {incr i} {
    set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $i / ($count + 1.0)}] \
                    [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $i / ($count + 1.0)}]]
    set name ${::eco_prefix}repeat[incr ::repeaters]
    set buffer [add_cell $::eco_repeater_master $name $point]
    join_net [$buffer findITerm A] $previous
    set previous [add_net ${name}_out]
    [$buffer findITerm X] connect $previous
  }
  join_net $sink $previous
  puts [format "eco: %s to %s, %.0f um, %d repeaters" [$net getName] [[$sink getInst] getName] $length $count]
}
set new_names [lmap inst $added {$inst getName}]
foreach net [dict values $touched] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_new [expr {[lsearch -exact $new_names [[$driver getInst] getName]] >= 0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$driver_new && [distance [centre [$driver getInst]] [centre [$iterm getInst]]] > $eco_repeater_distance} {
      repeat_sink $iterm
    }
  }
}
source $flow_common/supplies.tcl
legalize

# Incremental route of the touched nets
proc route_touched {} {
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::flow_common/supplies.tcl
  global_route -end_incremental -congestion_report_file $::stage/congestion.rpt
  uplevel #0 source $::flow_common/detail_route.tcl
}
set laid [dict size $touched]
route_touched

# Hold on the new paths
# Repair inserts cells only: it moves, resizes and removes none. Every cell
# of release 1.0 and every net that the ECO has not touched is held, since
# the router's repair also pads 1.0 paths that meet hold narrowly.
read_corner_spefs $stage/$design.spef
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $ever_touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set hold_before_repair [worst_slack -min]
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
set touched [dict create]
global_route -start_incremental
source $::env(FLOW_ECO_HOOKS)
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down {*}[eco_hold_repair_options]
foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    incr hold_cells
    lappend added $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    error "eco: hold repair resized $name"
  }
}
puts "eco: $hold_cells hold cells, hold WNS [format %.3f $hold_before_repair] ns before"
if {$hold_cells > 0} {
  source $flow_common/supplies.tcl
  legalize $before_repair
  incr laid [dict size $touched]
  route_touched
} else {
  global_route -end_incremental
}

# Antennas on the new and re-stitched nets
# A net that still breaks the rule gets a diode beside each of its loads.
set diodes 0
set violating {}
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set violating {}
  foreach name [lsort [dict keys $ever_touched]] {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend violating [$block findNet $name]
    }
  }
  if {[llength $violating] == 0} {
    break
  }
  set locked [dict create]
  foreach inst [$block getInsts] {
    dict set locked [$inst getName] 1
  }
  set touched [dict create]
  global_route -start_incremental
  foreach net $violating {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set diode [add_cell $antenna_diode ${eco_prefix}diode[incr diodes] [centre [$iterm getInst]]]
        [$diode findITerm A] connect $net
      }
    }
    touch $net
  }
  source $flow_common/supplies.tcl
  legalize $locked
  incr laid [dict size $touched]
  route_touched
  puts "eco: antenna round $round, [llength $violating] nets, $diodes diodes in all"
}
set antenna_left [llength $violating]

# Reports on extracted wires at both corners
read_corner_spefs $stage/$design.spef
report_checks -from [get_ports rec_ready_i] -path_delay max -corner slow -fields {slew cap fanout} \
  -digits 3 > $stage/rec_ready_after.rpt
set rec_ready_after [get_property [lindex [find_timing_paths -from [get_ports rec_ready_i] -path_delay max] 0] slack]
set file [open $stage/eco_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  puts $file "added [plain [$inst getName]] [[$inst getMaster] getName]"
}
foreach cell $removed {
  puts $file "removed [join $cell { }]"
}
close $file
set stage_figures [list "cells added" [llength $added] "read mux gates replaced" [llength $removed] \
  "repeaters" $repeaters "hold cells" $hold_cells "antenna diodes" $diodes \
  "gated leaves refused" [dict size $refused] "nets laid again" $laid \
  "rec_ready_i setup before" [format "%.3f ns" $rec_ready_before] \
  "rec_ready_i setup after" [format "%.3f ns" $rec_ready_after] \
  "router DRC markers" $markers "antenna nets" $antennas "antenna nets of the ECO left" $antenna_left]
source $flow_top/reports.tcl
