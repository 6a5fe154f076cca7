# Kit views at the slow and fast corners together, for repair and reports
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit_sram/lef/$macro.lef
}

set corner_names {}
foreach {name cells sram} $repair_corners {
  lappend corner_names $name
}
define_corners {*}$corner_names
foreach {name cells sram} $repair_corners {
  read_liberty -corner $name $kit_platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macro_masters {
    read_liberty -corner $name $kit_sram/lib/${macro}_$sram.lib
  }
}
