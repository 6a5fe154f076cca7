# Read the constraints and count the queries that match nothing
set unmatched_queries {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched_queries "$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}
read_sdc $sdc_file
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
