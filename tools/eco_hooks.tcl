# Router options for a metal-only ECO, beyond OpenROAD's own

# Antennas on the new wiring are cured with metal alone, since no cell may
# be added
proc eco_route_options {} {
  return [list -bridge_antennas]
}

# Rule check of a routed layout that routes nothing
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# Opens, dead ends and loops of the wiring by metal alone
proc wiring_faults {} {
  return [check_wiring -verbose]
}
