# Top hold ECO on the routed database, on its own extracted parasitics at slow and fast
source $::env(FLOW_SETTINGS)
set flow_top    [file dirname [file normalize [info script]]]
set flow_common [file dirname $flow_top]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/eco
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit_corners.tcl
source $flow_top/corner_views.tcl
read_db $::env(FLOW_DIR)/route/$design.odb
set clock_tree_built 1
source $flow_common/constraints.tcl
unset_case_analysis [get_ports $scan_enable_port]
source $flow_common/parasitics.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use $repair_dont_use
set block [ord::get_db_block]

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
read_corner_spefs $::env(FLOW_DIR)/route/$design.spef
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
      && ![[$inst getMaster] isBlock]} {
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
detailed_route -output_drc $stage/drc.rpt -droute_end_iter $droute_iterations -verbose 1
set antennas [check_antennas -report_file $stage/antenna.rpt]
set markers 0
if {[file exists $stage/drc.rpt]} {
  set file [open $stage/drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $file
}
check_placement -verbose -report_file_name $stage/placement.rpt

# Extraction drops the router's patches, so the database is written first
write_db  $stage/$design.odb
write_def $stage/$design.def

# Reports on extracted wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage/$design.spef
read_corner_spefs $stage/$design.spef
set stage_figures [list "hold WNS before the ECO" [format "%.3f ns" $hold_before] \
  "setup WNS before the ECO" [format "%.3f ns" $setup_before] "nets laid again" [llength $touched] \
  "router DRC markers" $markers "antenna nets" $antennas]
source $flow_top/reports.tcl
