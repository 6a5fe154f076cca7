# Top views at one corner: Liberty from the routed top, LEF at the slow corner
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
set macro_masters {}
source [file dirname [file normalize [info script]]]/session.tcl
set corner [lindex $corners 0]
set stage $::env(HANDOFF_OUT)

set sdc_file $::env(FLOW_VIEW_SDC)
source $flow_common/constraints.tcl
if {[llength $unmatched_queries] > 0} {
  error "$sdc_file: [llength $unmatched_queries] queries matched nothing: [join $unmatched_queries {; }]"
}

write_timing_model -library_name ${design}_$corner $stage/${design}_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $stage/$design.lef

  # Supply pins
  # Every supply must reach the abstract as a pin of its own on TopMetal2.
  set file [open $stage/$design.lef]
  set lef [read $file]
  close $file
  set supply_layer TopMetal2
  foreach {supply use} {VDD POWER VSS GROUND AVDD POWER AVSS GROUND} {
    if {![regexp "\n  PIN $supply\n\[^\n\]*\n    USE $use ;\n    PORT\n      LAYER $supply_layer ;" $lef]} {
      file delete $stage/$design.lef
      error "$stage/$design.lef has no $use pin $supply on $supply_layer"
    }
  }
}
