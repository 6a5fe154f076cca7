# Router options beyond OpenROAD's own, for the layout scripts

# Clock tree bounds
# The router's tree builder spends skew on data paths unless a skew bound is
# given, and takes its slew aim from the library unless told.
proc clock_tree_bounds {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew]
}

# Routing layers of single nets
# The router keeps the given nets within the range, pin access aside. Its
# range has to lie within the signal layers.
proc net_layer_range {nets bottom top} {
  if {[llength $nets] == 0} {
    return
  }
  set_net_routing -layers $bottom-$top $nets
}
