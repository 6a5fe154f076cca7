# Standalone constraints of one level and mode, every figure resolved on the routed layout
source $::env(FLOW_SETTINGS)
set flow_common [file dirname [file dirname [file normalize [info script]]]]/common
if {![info exists macro_masters]} {
  set macro_masters {}
}
source [file dirname [file normalize [info script]]]/session.tcl

set sdc_file $::env(HANDOFF_SDC)
source $flow_common/constraints.tcl
if {[llength $unmatched_queries] > 0} {
  error "$sdc_file: [llength $unmatched_queries] queries matched nothing: [join $unmatched_queries {; }]"
}

set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 4 $written

# Driving cells
# write_sdc names the library of the first corner, which a session at
# another corner lacks. The name is dropped, so that the cell is taken
# from whichever library is loaded.
set file [open $written]
set text [read $file]
close $file
file delete $written
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text

# A budget that kept its clock-only form was written before the tree was seen
set source_file [open $sdc_file]
set source_text [read $source_file]
close $source_file
if {[string first at_mean_arrival $source_text] >= 0 && [string first -reference_pin $text] < 0} {
  error "$sdc_file: the port budgets were written without their reference pin"
}
if {[regexp -line {^\s*source\s} $text]} {
  error "$::env(HANDOFF_OUT) still sources another file"
}

set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $text
close $file
