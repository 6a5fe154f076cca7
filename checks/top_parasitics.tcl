# Parasitics of a top that has no extracted ones yet, estimated from its placement
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
