# Setup and hold of the ECO's new paths in one mode, at the slow and fast corners
source $::env(FLOW_SETTINGS)
set flow_eco    [file dirname [file normalize [info script]]]
set flow_common [file dirname $flow_eco]/common
set flow_top    [file dirname $flow_eco]/top
set design   $::env(FLOW_DESIGN)
set stage    $::env(FLOW_DIR)/paths
set sdc_file $::env(FLOW_SDC)
set mode     $::env(FLOW_MODE)
set macro_masters {}
file mkdir $stage

source $flow_common/kit_corners.tcl
source $flow_top/corner_views.tcl
read_db $::env(FLOW_DIR)/final/$design.odb
set clock_tree_built 1
source $flow_common/constraints.tcl
source $flow_common/parasitics.tcl
foreach {name cells sram} $repair_corners {
  read_spef -corner $name $::env(FLOW_DIR)/final/${design}_$cells.spef
}

# Endpoints that the ECO made or rewired: the flag's flop, the read bit's
# holding register, and the chain's next flop after the flag
set used [open $::env(FLOW_DIR)/eco/used_spares.txt]
set flop ""
foreach line [split [read $used] "\n"] {
  if {[string match "*_flop_* *" $line]} {
    set flop [lindex $line 0]
  }
}
close $used
set read_bit [[[[ord::get_db_block] findNet eco2_read_data3] getFirstOutput] getInst]
set holding {}
foreach iterm [[[$read_bit findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
    foreach load [[[$buffer findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend holding "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
set chain_next {}
foreach iterm [[[[[ord::get_db_block] findInst $flop] findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend chain_next "[[$iterm getInst] getName]/SCD"
  }
}

set file [open $stage/$mode.rpt w]
foreach {label pins} [list "flag D" [list $flop/D] "flag scan in" [list $flop/SCD] "flag reset" [list $flop/RESET_B] \
                            "read bit 3" $holding "chain after the flag" $chain_next] {
  foreach {corner cells sram} $repair_corners {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_pins $pins] -path_delay $delay -corner $corner]
      if {[llength $paths] == 0} {
        lappend slacks "untimed"
      } else {
        lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $file [format "%-6s %-22s %-5s setup %8s hold %8s  %s" $mode $label $corner {*}$slacks [string map {\\ {}} $pins]]
    report_checks -to [get_pins $pins] -path_delay min_max -corner $corner -digits 3 \
      > $stage/${mode}_[string map {" " _} $label]_$corner.rpt
  }
}
close $file
