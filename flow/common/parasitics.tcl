# Wire and via values of the kit
source $kit_platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
