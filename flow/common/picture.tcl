# Picture of a placed level from its DEF
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width $::env(FLOW_IMAGE)
