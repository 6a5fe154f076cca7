# Picture of the placed top from its DEF, supply grid hidden
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
