# Scan flop swap
# Every flop takes its scan twin with SCE on the shift enable. SCD holds the
# flop's own output until the chains are stitched, so no input floats and no
# shared tie net pulls the first placement together.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap_masters $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_swap_masters $master_name]]

  # The twin has two pins more, so the flop is built again under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  [$inst findITerm SCE] connect $scan_enable_net
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$inst findITerm Q] connect $q_net
  }
  [$inst findITerm SCD] connect $q_net
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

set plain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
