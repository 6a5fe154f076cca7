# Late rising clock arrival at a pin, at one corner; empty where the clock does not reach
proc rise_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    return $late
  }
  return ""
}
