# Clock arrival at the top's registers and inside the partitions

# Late rising arrival of a clock at a pin, at one corner; empty where the
# clock does not reach
proc late_arrival {pin corner {clock clk}} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> late]} {
    return $late
  }
  return ""
}

# The partition's latest register behind its clock pin, from the
# max_clock_tree_path table of its view at the pin's slew
proc partition_clock_delay {corner slew} {
  global partition_master partition_clock_pin repair_corners
  set cells [lindex $repair_corners [expr {[lsearch -exact $repair_corners $corner] + 1}]]
  set key $corner
  if {![info exists ::partition_clock_table($key)]} {
    set file [open $::env(FLOW_PARTITION_VIEWS)/${partition_master}_$cells.lib]
    set text [read $file]
    close $file
    set pin_at [string first "pin(\"$partition_clock_pin\")" $text]
    set arc_at [string first "timing_type : max_clock_tree_path;" $text $pin_at]
    if {$pin_at < 0 || $arc_at < 0
        || ![regexp -start $arc_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]
        || ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index]} {
      error "no max_clock_tree_path at $partition_clock_pin in the $cells view of $partition_master"
    }
    set ::partition_clock_table($key) [list [split $index ,] [split $values ,]]
  }
  lassign $::partition_clock_table($key) index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Late arrival at a clock sink at one corner: a register's clock pin, or a
# partition's clock pin with its latest register behind it
proc sink_arrival {pin corner} {
  set arrival [late_arrival $pin $corner]
  if {$arrival eq ""} {
    return ""
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition_master} {
    set arrival [expr {$arrival + [partition_clock_delay $corner [get_property $pin slew_max]]}]
  }
  return $arrival
}

# The register clock pins and partition clock pins behind a net, through
# buffers, inverters and clock gates
proc clock_sinks {net_name} {
  set sinks {}
  set nets [get_nets $net_name]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {$ref eq $::partition_master} {
        lappend sinks $pin
      } elseif {[regexp {^sg13g2_(buf|inv)_} $ref] || [string match sg13g2_*lgcp* $ref]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Mean late arrival of the sinks behind a net at one corner
proc mean_arrival {net_name corner} {
  set arrivals {}
  foreach pin [clock_sinks $net_name] {
    set arrival [sink_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
