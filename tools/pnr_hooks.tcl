# Router options beyond OpenROAD's own, for the layout scripts

# Clock tree bounds
# The router's tree builder spends skew on data paths unless a skew bound is
# given, and takes its slew aim from the library unless told.
proc clock_tree_bounds {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew]
}
