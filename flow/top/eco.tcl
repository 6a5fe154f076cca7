# Top hold ECO on the routed database, on its own extracted parasitics at slow and fast
# It runs once with the functional constraints on the routed database and
# once more with the capture constraints on the result, as make names the
# stages.
set stage_name  $::env(FLOW_ECO_STAGE)
set input_stage $::env(FLOW_ECO_INPUT)
source [file dirname [file normalize [info script]]]/session.tcl

# Parasitics at slow and fast
# One nominal extraction, its capacitance unit scaled for each corner.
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
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]

# Hold repair
# Only cells that repair adds or resizes may move, and each net whose pins
# moved or changed loses its wires, so that the router lays it again.
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    if {[dict get $places $name] eq [$inst getLocation]} {
      continue
    }
  } elseif {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $flow_common/supplies.tcl
global_route -end_incremental -congestion_report_file $stage/congestion.rpt
puts "eco: [llength $touched] nets laid again, hold WNS [format %.3f $hold_before] ns before"

# Detailed route of the touched nets, antennas, checks
source $flow_common/detail_route.tcl
check_placement -verbose -report_file_name $stage/placement.rpt

# Reports on extracted wires at both corners
read_corner_spefs $stage/$design.spef
set stage_figures [list "hold WNS before the ECO" [format "%.3f ns" $hold_before] \
  "setup WNS before the ECO" [format "%.3f ns" $setup_before] "nets laid again" [llength $touched] \
  "router DRC markers" $markers "antenna nets" $antennas]
source $flow_top/reports.tcl
