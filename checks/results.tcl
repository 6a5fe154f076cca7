# Result lines of the own checks
# A script sets result_width, the width of its item column, before sourcing
# this, and counts failures in ::failures.
set failures 0

proc result {ok item detail} {
  puts [format "%-5s %-*s %s" [expr {$ok ? "PASS" : "FAIL"}] $::result_width $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc note {item detail} {
  puts [format "%-5s %-*s %s" note $::result_width $item $detail]
}
