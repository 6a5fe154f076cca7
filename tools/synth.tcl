# Synthesis of one level: gatesyn synth.tcl, driven by the variables of tools/tools.mk
set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_DIR)

# Libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
set_dont_use $env(SYNTH_DONT_USE)

# Design rules
# Registers stay one to one with the RTL so that equivalence and the rtl
# check of sign-off can pair them, and none may hold its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $env(SYNTH_THREADS)

# Hardened blocks and macros named here stay instances, timed by their Liberty
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
