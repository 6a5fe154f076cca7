# Queries on the top's database that several stages share

# The bypass mux, the only cell that takes the PLL's clock pin
proc clock_root_cell {pll clock_pin} {
  set root ""
  foreach iterm [[[$pll findITerm $clock_pin] getNet] getITerms] {
    if {[$iterm getInst] ne $pll && [$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "no cell takes the PLL's $clock_pin"
  }
  return $root
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  return $net
}

# Mean height in um of a partition's pins that match the patterns
proc pin_height {inst patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set heights {}
  foreach iterm [$inst getITerms] {
    foreach pattern $patterns {
      if {[string match "$pattern*" [[$iterm getMTerm] getName]]} {
        lappend heights [expr {[lindex [$iterm getAvgXY] 2] / double($dbu)}]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
}
