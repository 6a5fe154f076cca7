# Routed level with its macros' views at the corners in FLOW_CORNERS
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design       $::env(FLOW_DESIGN)
set final        $::env(HANDOFF_FINAL)
set corners      $::env(FLOW_CORNERS)

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

# Views
read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit_sram/lef/$macro.lef
}
foreach view $::env(HANDOFF_MACRO_VIEWS) {
  read_lef $view.lef
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scene $kit_platform/lib/sg13g2_stdcell_$corner.lib
  foreach macro $macro_masters {
    read_liberty {*}$scene $kit_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  foreach view $::env(HANDOFF_MACRO_VIEWS) {
    read_liberty {*}$scene ${view}_$corner.lib
  }
}

# Routed database and its parasitics
read_db $final/$design.odb
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scene $final/${design}_$corner.spef
}
set clock_tree_built 1
