# Pins from a pin table (flow/pin_positions.py)

proc place_pin_table {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "pin"} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr count
  }
  puts "pin table: $count pins from $path"
}
