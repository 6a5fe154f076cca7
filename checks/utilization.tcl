# Utilization of the routed partition: standard cells and SRAMs over the core
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The specification's 52 %, within two points
set utilization_min 50.0
set utilization_max 54.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]

# Fill and decap cells are spacers and do not count
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

if {$core_area <= 0.0} {
  puts "FAIL  utilization             no core area in $::env(FLOW_DEF)"
  puts "RESULT FAIL"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ok [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
puts [format "%-5s utilization             %.2f %% (band %.0f to %.0f %%): %d cells %.0f um2, SRAMs %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $utilization_min $utilization_max $cells $cell_area $macro_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {!$ok} {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
