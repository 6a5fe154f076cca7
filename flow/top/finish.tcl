# Top finish: fill, final database and netlist, parasitics at every corner
source $::env(FLOW_SETTINGS)
set flow_top    [file dirname [file normalize [info script]]]
set flow_common [file dirname $flow_top]/common
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/final
set sdc_file $::env(FLOW_SDC)
set macro_masters {}
file mkdir $stage

source $flow_common/kit_corners.tcl
source $flow_top/corner_views.tcl
read_db $::env(FLOW_DIR)/eco_capture/$design.odb
set clock_tree_built 1
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
set block [ord::get_db_block]

# Fill
filler_placement $fill_cells
source $flow_common/supplies.tcl
check_placement -verbose -report_file_name $stage/placement.rpt
set antennas [check_antennas -report_file $stage/antenna.rpt]

# Final database, written ahead of extraction, which drops the router's patches
write_db      $stage/$design.odb
write_def     $stage/$design.def
write_verilog -remove_cells [lmap name $fill_cells {get_lib_cells $name}] $stage/$design.v

# Parasitics at every corner
# One extraction at nominal. Each corner's file scales its capacitance unit.
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage/$design.nominal.spef
set file [open $stage/$design.nominal.spef]
set nominal [read $file]
close $file
foreach corner $::env(FLOW_CORNERS) {
  set scale [dict get $extraction_scale $corner]
  set count [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "no capacitance unit of 1 PF in $stage/$design.nominal.spef"
  }
  set file [open $stage/${design}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
unset nominal scaled

# Reports at the slow and fast corners on their own parasitics
foreach {name cells sram} $repair_corners {
  read_spef -corner $name $stage/${design}_$cells.spef
}
set stage_figures [list "antenna nets" $antennas]
source $flow_top/reports.tcl
