# Read the constraints and keep every warning of a query that matched nothing
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]

set unmatched_queries {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA} $line]
      && [regexp {not found|does nothing|left out|matches nothing|is empty} $line]} {
    lappend unmatched_queries [string trim $line]
  }
}
