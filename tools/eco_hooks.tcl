# Router options beyond OpenROAD's own, for the ECO stage

# Hold repair that only inserts cells
# The router's repair may otherwise move cells for shorter wires and place a
# crowded die again, which an ECO on a signed-off layout must not do.
proc eco_hold_repair_options {} {
  return [list -skip_cell_moves -skip_placing_again]
}
