# ECO 2 wiring: the new, cut and stub nets on Metal1 to Metal3, in a scratch
# session where every other net of release 2.1 is held as special wiring
source $::env(FLOW_SETTINGS)
set flow_eco [file dirname [file normalize [info script]]]
source $flow_eco/settings.tcl
source $::env(FLOW_HOOKS)
set design $::env(FLOW_DESIGN)
set stage  $::env(FLOW_DIR)/eco

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $stage/$design.patched.def
set block [ord::get_db_block]

# Routing plan
# A net that gains a pin keeps its wiring, so the router sees only a stub
# net from the new pin to one of the pins that the old wiring reaches, the
# try's choice from the plan's list. The two pins leave the net for the stub
# in this session alone, and the held wiring leaves out its Metal1 on that
# old pin, which the stub may share.
set routed {}
set stubs 0
set choices [dict create]
if {[file exists $stage/targets.txt]} {
  set file [open $stage/targets.txt]
  foreach line [split [string trimright [read $file] "\n"] "\n"] {
    dict set choices [lindex $line 0] [lindex $line 1]
  }
  close $file
}
set parents [dict create]

# Files name nets and cells without the database's escapes
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set clear_boxes [dict create]
set stub_map [open $stage/stubs.txt w]
set file [open $stage/route_plan.txt]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  switch [lindex $line 0] {
    route {
      lappend routed [db_name [lindex $line 1]]
    }
    stub {
      lassign $line - name new_inst new_pin
      set stub_name eco2_stub_[incr stubs]
      set choice [expr {[dict exists $choices $stub_name] ? [dict get $choices $stub_name] : 0}]
      set targets [lrange $line 4 end]
      if {2 * $choice >= [llength $targets]} {
        puts "eco: no target left for the stub of $name, which the edit must now avoid"
        set file [open $stage/route_result.txt w]
        puts $file "avoid $name"
        close $file
        exit
      }
      lassign [lrange $targets [expr {2 * $choice}] [expr {2 * $choice + 1}]] old_inst old_pin
      dict set choices $stub_name $choice
      dict set parents $stub_name $name
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "eco: no net $name"
      }
      set stub [odb::dbNet_create $block $stub_name]
      $stub setSigType SIGNAL
      foreach {inst pin} [list $new_inst $new_pin $old_inst $old_pin] {
        set iterm [[$block findInst [db_name $inst]] findITerm $pin]
        if {[$iterm getNet] ne $net} {
          error "eco: $inst/$pin is not on $name"
        }
        $iterm disconnect
        $iterm connect $stub
      }
      dict lappend clear_boxes [db_name $name] [$iterm getBBox]
      puts $stub_map "[$stub getName] $name $old_inst $old_pin"
      lappend routed [$stub getName]
    }
    default {
      error "eco: cannot read route plan line: $line"
    }
  }
}
close $file
close $stub_map

proc overlaps {shape boxes} {
  foreach box $boxes {
    if {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin]
        && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Held wiring
# Every other net becomes special, and its wires special wires of the same
# shapes, so that the router can neither rip nor move them.
set held 0
set held_nets {}
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  set clear {}
  if {[dict exists $clear_boxes [$net getName]]} {
    set clear [dict get $clear_boxes [$net getName]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set on_pin [expr {[llength $clear] > 0 && [overlaps $shape $clear]}]
      if {$on_pin && ![$shape isVia] && [[$shape getTechLayer] getName] eq $eco_route_bottom} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        if {$on_pin} {
          # The via's foot on the pin goes, so that a stub may share the
          # pin. Its cut and upper metal stay, to keep the spacing that two
          # vias of one net need.
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] ne $eco_route_bottom} {
              odb::dbSBox_create $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
            }
          }
          continue
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco: $held nets held with $held_shapes shapes, [llength $routed] nets to route"

# Global and detailed route on the lowest layers
set_routing_layers -signal $eco_global_layers
global_route -congestion_report_file $stage/congestion.rpt -verbose
detailed_route -bottom_routing_layer $eco_route_bottom -top_routing_layer $eco_route_top \
  -output_drc $stage/drc.rpt -droute_end_iter $droute_iterations -verbose 1 {*}[eco_route_options]

# Markers on a net that gained a stub alone come from the shapes left out
# on its old pin, which are whole again once the stub joins the net. Any
# marker between a stub and its own net stays: the two would overlap or
# close a loop. A stub with a marker takes its next target in the next try.
set markers 0
set retry {}
set file [open $stage/drc.rpt]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set nets [lsort -unique [lmap source [split [string trim $sources] " "] {string map {net: {} \\ {}} $source}]]
    continue
  }
  if {![regexp {on Layer (\S+)} $line -> layer]} {
    continue
  }
  if {[llength $nets] == 1 && [lindex $nets 0] in [dict values $parents] && ![string match Via* $layer]} {
    continue
  }
  incr markers
  set stub [lsearch -inline -glob $nets eco2_stub_*]
  if {$stub eq ""} {
    error "eco: marker on [join $nets { and }], which no other target mends"
  }
  lappend retry $stub
}

set file [open $stage/targets.txt w]
dict for {stub choice} $choices {
  puts $file "$stub [expr {$stub in $retry ? $choice + 1 : $choice}]"
}
close $file
puts "eco: $markers router DRC markers apart from the stubs' own, stubs to move: [lsort -unique $retry]"
# Only the routed nets' wiring is read from this session. The held wires
# go first, since DEF cannot write a patch that is odd in both directions.
foreach net $held_nets {
  $net destroySWires
}
write_def $stage/$design.routed.def
set file [open $stage/route_result.txt w]
puts $file [expr {$markers == 0 ? "clean" : "retry"}]
close $file
