# Detailed route, antenna count, router markers, database and extraction
detailed_route -output_drc $stage/drc.rpt -droute_end_iter $droute_iterations -verbose 1
set antennas [check_antennas -report_file $stage/antenna.rpt]
set markers 0
if {[file exists $stage/drc.rpt]} {
  set file [open $stage/drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $file
}

# Extraction drops the router's patches, so the database is written first
write_db  $stage/$design.odb
write_def $stage/$design.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage/$design.spef
