# Routed shapes of a net's regular wire, for the floorplan checks

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each shape as {layer box}, a via on its upper layer
# The wire is walked by path, because the database's wires have no list of
# shapes.
set wire_paths [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_piece]} {
      set shape [$::wire_piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [box_of $shape]]
    }
  }
  return $shapes
}
