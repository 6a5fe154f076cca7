# Analog supply wires against the technology LEF's DC current limits
source $::env(FLOW_SETTINGS)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set result_width 26
source [file dirname [file normalize [info script]]]/results.tcl

# Limits by layer
# Routing layers give mA per um of width, cut layers mA per cut.
set density [dict create]
set layer ""
set file [open $::env(FLOW_TECH_LEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
    dict set density $layer $value
  }
}
close $file

if {[dict size $density] == 0} {
  result 0 "current limits" "no DCCURRENTDENSITY in $::env(FLOW_TECH_LEF)"
}

# Cut layer and number of cuts of a via
proc cuts_of {via} {
  set cut_layer ""
  set count 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr count
    }
  }
  return [list $cut_layer $count]
}

# Every wire, via and pin of each analog net carries the whole current,
# since the PLL is its only load.
foreach net_name $analog_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 "$net_name" "no such net"
    continue
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [cuts_of $via] cut_layer cuts
        lappend shapes [list via $cut_layer $cuts [$sbox xMin] [$sbox yMin]]
      } else {
        lappend shapes [list wire [[$sbox getTechLayer] getName] \
          [expr {min([$sbox getDX], [$sbox getDY]) / double($dbu)}] [$sbox xMin] [$sbox yMin]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} {
          lappend shapes [list wire [[$shape getTechLayer] getName] \
            [expr {min([$shape getDX], [$shape getDY]) / double($dbu)}] [$shape xMin] [$shape yMin]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list pin [[$box getTechLayer] getName] \
          [expr {min([$box getDX], [$box getDY]) / double($dbu)}] [$box xMin] [$box yMin]]
      }
    }
  }
  if {[llength $shapes] == 0} {
    result 0 "$net_name" "no wires, vias or pins"
    continue
  }

  # The narrowest shape of each kind and layer decides
  set worst [dict create]
  foreach shape $shapes {
    lassign $shape kind layer size x y
    set key "$kind $layer"
    if {![dict exists $worst $key] || $size < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $size $x $y]
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign $key kind layer
    lassign [dict get $worst $key] size x y
    set where [format "at %.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {![dict exists $density $layer]} {
      result 0 "$net_name $kind $layer" "no current limit for $layer in the technology LEF"
      continue
    }
    set limit [dict get $density $layer]
    set capacity [expr {$size * $limit}]
    if {$kind eq "via"} {
      result [expr {$capacity >= $analog_current_ma}] "$net_name via $layer" \
        [format "%d cuts carry %.2f mA, %.1f mA needed (%s)" $size $capacity $analog_current_ma $where]
    } else {
      result [expr {$capacity >= $analog_current_ma}] "$net_name $kind $layer" \
        [format "%.3f um carries %.2f mA, %.1f mA needs %.3f um (%s)" $size $capacity \
          $analog_current_ma [expr {$analog_current_ma / $limit}] $where]
    }
  }
}

if {$failures > 0} {
  puts "RESULT FAIL ($failures items)"
  exit 1
}
puts "RESULT PASS"
