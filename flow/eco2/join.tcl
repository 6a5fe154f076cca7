# ECO 2 database: the patched DEF with its new wiring, checked against the rules
source $::env(FLOW_SETTINGS)
set flow_eco [file dirname [file normalize [info script]]]
source $flow_eco/settings.tcl
source $::env(FLOW_HOOKS)
set design $::env(FLOW_DESIGN)
set stage  $::env(FLOW_DIR)/eco

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $stage/$design.def

# Rules on the whole joined layout, where each stub is one net with the
# wiring that it joins. A marker on a net that gained a stub sends the stub
# to its next target in the next try; any other marker stops the ECO.
check_routing_rules $stage/drc_joined.rpt
set parents [dict create]
set file [open $stage/stubs.txt]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  dict set parents [lindex $line 1] [lindex $line 0]
}
close $file
set markers 0
set retry {}
set file [open $stage/drc_joined.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
    continue
  }
  incr markers
  foreach source [split [string trim $sources] " "] {
    set net [string map {net: {} \\ {}} $source]
    if {![dict exists $parents $net]} {
      error "eco: DRC marker on $source in the joined layout, which no other stub target mends"
    }
    lappend retry [dict get $parents $net]
  }
}
close $file
puts "eco: $markers DRC markers on the joined layout, stubs to move: [lsort -unique $retry]"

# A stub that touched its net's old wiring away from the pin would close a
# loop, which extraction cannot take. The route's markers refuse that, and
# this stops on any that gets through.
if {$markers == 0} {
  set faults [wiring_faults]
  if {$faults > 0} {
    error "eco: the joined layout has $faults wiring faults (opens, dead ends or loops)"
  }
}

set choices {}
set file [open $stage/targets.txt]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  lassign $line stub choice
  lappend choices "$stub [expr {$stub in $retry ? $choice + 1 : $choice}]"
}
close $file
set file [open $stage/targets.txt w]
puts $file [join $choices "\n"]
close $file
set file [open $stage/route_result.txt w]
puts $file [expr {$markers == 0 ? "clean" : "retry"}]
close $file
if {$markers == 0} {
  write_db $stage/$design.odb
}
