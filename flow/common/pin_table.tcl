# Pins from a pin table (flow/pin_positions.py)

# The table was written on the outline table_outline. On another outline a
# pin east of the table's middle moves with the east edge and one north of
# it with the north edge, so that every pin keeps its edge and its order
# along it. A west pin inside one of west_bands, {bottom top shift} in the
# table's heights, moves by that band's shift instead. The pins of each edge
# must stay in order and inside the new outline, or the floorplan stops.
proc place_pin_table {path table_outline outline {west_bands {}}} {
  lassign $table_outline old_width old_height
  lassign $outline width height
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set pins {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "pin"} {
      continue
    }
    lassign $line name layer x y pin_width pin_height
    if {$x < $old_width / 2} {
      set edge [expr {$x < $pin_width ? "west" : ($y < $old_height / 2 ? "south" : "north")}]
    } else {
      set edge [expr {$x > $old_width - $pin_width ? "east" : ($y < $old_height / 2 ? "south" : "north")}]
    }
    set new_x [expr {$x > $old_width / 2 ? $x + $width - $old_width : $x}]
    set new_y [expr {$y > $old_height / 2 ? $y + $height - $old_height : $y}]
    if {$edge eq "west" && [llength $west_bands] > 0} {
      set nearest ""
      foreach band $west_bands {
        lassign $band bottom top shift
        set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set new_y [expr {$y + $shift}]
        }
      }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    set new_along [expr {$edge in {west east} ? $new_y : $new_x}]
    if {$new_x < 0 || $new_x > $width || $new_y < 0 || $new_y > $height} {
      error [format "pin table: %s at %.3f %.3f falls outside the %.2f x %.2f outline" $name $new_x $new_y $width $height]
    }
    lappend pins [list $name $layer $new_x $new_y $pin_width $pin_height $edge $along $new_along]
  }

  foreach edge {west east south north} {
    set previous ""
    foreach pin [lsort -real -index 7 [lsearch -all -inline -index 6 $pins $edge]] {
      if {$previous ne "" && [lindex $pin 8] <= [lindex $previous 8]} {
        error "pin table: [lindex $pin 0] would pass [lindex $previous 0] on the $edge edge"
      }
      set previous $pin
    }
  }

  foreach pin $pins {
    lassign $pin name layer x y pin_width pin_height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
  }
  puts [format "pin table: %d pins from %s, moved from %.2f x %.2f to %.2f x %.2f" \
    [llength $pins] $path $old_width $old_height $width $height]
}
