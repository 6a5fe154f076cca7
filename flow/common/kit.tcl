# Kit views at one corner
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
} else {
  set corner slow_1p08V_125C
}

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit_sram/lef/$macro.lef
}

read_liberty $kit_platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macro_masters {
  read_liberty $kit_sram/lib/${macro}_$sram_corner.lib
}
