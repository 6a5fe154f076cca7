# Spare cell groups and their free sites

# Cells of a group, row by row from the bottom
# Every tie-low shares its row, or the row next to it, with its loads. With
# the buffer three rows above its tie-low, the first tie-low net ran on Metal4
# in 21 of the top's 24 groups, and a change on Metal1 to Metal3 alone could
# not have cut it.
set spare_rows {
  {flop_0 sg13g2_sdfrbpq_1 inv_0 sg13g2_inv_2 tie_0 sg13g2_tielo}
  {xor sg13g2_xor2_1 buf sg13g2_buf_4 tie_2 sg13g2_tielo tie_3 sg13g2_tielo}
  {nand_0 sg13g2_nand2_2 nand_1 sg13g2_nand2_2 nor_0 sg13g2_nor2_2 nor_1 sg13g2_nor2_2
   aoi sg13g2_a21oi_1 mux sg13g2_mux2_1}
  {flop_1 sg13g2_sdfrbpq_1 inv_1 sg13g2_inv_2 tie_1 sg13g2_tielo}
}

# Inputs held by each tie-low cell, at most eight a cell
set spare_ties {
  tie_0 {flop_0/D flop_0/SCD flop_0/SCE flop_0/RESET_B inv_0/A buf/A}
  tie_1 {flop_1/D flop_1/SCD flop_1/SCE flop_1/RESET_B inv_1/A}
  tie_2 {nand_0/A nand_0/B nand_1/A nand_1/B nor_0/A nor_0/B nor_1/A nor_1/B}
  tie_3 {aoi/A1 aoi/A2 aoi/B1 mux/A0 mux/A1 mux/S xor/A xor/B}
}
set spare_clock_pin CLK

proc row_widths {rows} {
  set db [ord::get_db]
  set widths {}
  foreach row $rows {
    set width 0
    foreach {name master} $row {
      incr width [[$db findMaster $master] getWidth]
    }
    lappend widths $width
  }
  return $widths
}

# Boxes that a group must stay clear of, in database units: macros with
# their halo, hard and partial placement blockages, fences, fixed cells,
# and the footprint of every strap on the strap layer, if one is named
proc spare_keepouts {halo_x halo_y strap_layer} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set hx [expr {round($halo_x * $dbu)}]
  set hy [expr {round($halo_y * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
                          [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
    } elseif {[$inst isFixed]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {$strap_layer eq "" || ![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
          continue
        }
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The rows that hold a group whose lower left corner is at x, y, or an empty
# list where one of its rows is missing or too short
proc spare_site_rows {x y widths} {
  set block [ord::get_db_block]
  set rows {}
  set row_y $y
  foreach width $widths {
    set found ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $row_y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
        set found $row
        break
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend rows $found
    set row_y [[$found getBBox] yMax]
  }
  return $rows
}

# The free site nearest to a target point, searched row by row outwards,
# and in each row site by site outwards
proc spare_site {target_x target_y widths keepouts {reach 400.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rows  [$block getRows]
  set site_width  [[[lindex $rows 0] getSite] getWidth]
  set row_height  [[[lindex $rows 0] getSite] getHeight]
  set group_width [tcl::mathfunc::max {*}$widths]
  set group_height [expr {[llength $widths] * $row_height}]
  set row_origin [lindex [[lindex $rows 0] getOrigin] 1]
  set site_origin [lindex [[lindex $rows 0] getOrigin] 0]

  set x0 [expr {round($target_x * $dbu) - $group_width / 2}]
  set y0 [expr {round($target_y * $dbu) - $group_height / 2}]
  set x0 [expr {$site_origin + round(double($x0 - $site_origin) / $site_width) * $site_width}]
  set y0 [expr {$row_origin + round(double($y0 - $row_origin) / $row_height) * $row_height}]
  set steps [expr {int($reach * $dbu / $row_height)}]
  set x_steps [expr {int($reach * $dbu / $site_width)}]

  for {set dy 0} {$dy <= $steps} {incr dy} {
    foreach y [lsort -unique [list [expr {$y0 + $dy * $row_height}] [expr {$y0 - $dy * $row_height}]]] {
      for {set dx 0} {$dx <= $x_steps} {incr dx} {
        foreach x [lsort -unique [list [expr {$x0 + $dx * $site_width}] [expr {$x0 - $dx * $site_width}]]] {
          set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
          set clear 1
          foreach keepout $keepouts {
            if {[boxes_overlap $box $keepout]} {
              set clear 0
              break
            }
          }
          if {$clear && [llength [spare_site_rows $x $y $widths]] > 0} {
            return [list $x $y]
          }
        }
      }
    }
  }
  error [format "no free site for a spare group within %.0f um of %.1f %.1f" $reach $target_x $target_y]
}

# One group at a free site near the target point, on the given clock net.
# The cells are fixed, and all but the flops are kept from repair; the
# flops stay free because the tree builder must connect their clock pins.
proc spare_group {name target_x target_y clock_net keepouts_name} {
  upvar #0 $keepouts_name keepouts
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set widths [row_widths $::spare_rows]
  lassign [spare_site $target_x $target_y $widths $keepouts] x y
  set rows [spare_site_rows $x $y $widths]

  foreach cells $::spare_rows row $rows {
    set cell_x $x
    set cell_y [[$row getBBox] yMin]
    foreach {cell master} $cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$cell]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
    }
  }

  set index 0
  foreach {tie pins} $::spare_ties {
    set net [odb::dbNet_create $block ${name}_low_$index]
    [[$block findInst ${name}_$tie] findITerm L_LO] connect $net
    foreach pin $pins {
      lassign [split $pin /] cell terminal
      [[$block findInst ${name}_$cell] findITerm $terminal] connect $net
    }
    incr index
  }
  foreach cell {flop_0 flop_1} {
    [[$block findInst ${name}_$cell] findITerm $::spare_clock_pin] connect $clock_net
  }
  foreach cells $::spare_rows {
    foreach {cell master} $cells {
      if {![string match flop_* $cell]} {
        [$block findInst ${name}_$cell] setDoNotTouch 1
      }
    }
  }
  for {set tie 0} {$tie < $index} {incr tie} {
    [$block findNet ${name}_low_$tie] setDoNotTouch 1
  }

  set group_height [expr {[llength $widths] * [[[lindex $rows 0] getSite] getHeight]}]
  lappend keepouts [list $x $y [expr {$x + [tcl::mathfunc::max {*}$widths]}] [expr {$y + $group_height}]]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spare group %s at %.2f %.2f on %s" $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$clock_net getName]]
}

# Nets driven by the tie cells of the spare groups and of the given patterns,
# such as the revision pairs
proc tie_nets {patterns} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set tie [string match spare_*_tie_* $name]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set tie 1
      }
    }
    if {!$tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return [lsort -unique $nets]
}
