# Partition outline for the utilization target from a routed partition, and the die that follows
source flow/quad/settings.tcl
set partition_margin $core_margin
set target           $utilization_target
set partition_pins   $pin_table_outline
source flow/top/settings.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Area as the utilization check counts it
# Standard cells and SRAMs, fill left out
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {$cell_area + $macro_area}]
set needed [expr {$used / ($target / 100.0)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Locked ceilings on the die areas of both levels
proc ceiling {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $text -> value]} {
    error "outline: no die_area_um2 ceiling in $path"
  }
  return $value
}
set partition_ceiling [ceiling signoff/$partition_master.limits.toml]
set die_ceiling       [ceiling signoff/acq_top.limits.toml]

# Outlines and cores
# The rows and sites that the floorplan makes lie on their own grids inside
# the core margin, and the utilization check counts their extent as the core.
proc core_span {size step} {
  set low  [expr {ceil($::partition_margin / $step - 1e-9) * $step}]
  set high [expr {floor(($size - $::partition_margin) / $step + 1e-9) * $step}]
  return [expr {$high - $low}]
}

proc outline_for {span step} {
  set low [expr {ceil($::partition_margin / $step - 1e-9) * $step}]
  return [expr {round(($low + ceil($span / $step - 1e-9) * $step + $::partition_margin) * 1000) / 1000.0}]
}

proc candidate {label width height} {
  set core [expr {[core_span $width $::site_width] * [core_span $height $::row_height]}]
  lassign [die_outline $width $height] die_width die_height
  return [dict create label $label width $width height $height utilization [expr {100.0 * $::used / $core}] \
    die_width $die_width die_height $die_height ratio [expr {$die_height / $die_width}]]
}

# Growth in width, in height, or in both for the middle of the die's band
# The partition only grows, and its height follows from its width.
set old_width  [um [$die dx]]
set old_height [um [$die dy]]
set old_rows   [core_span $old_height $row_height]
set old_sites  [core_span $old_width $site_width]
set middle [expr {($outline_ratio_min + $outline_ratio_max) / 2}]
set candidates [list [candidate "routed pass" $old_width $old_height]]
lappend candidates [candidate "width only" [outline_for [expr {$needed / $old_rows}] $site_width] $old_height]
lappend candidates [candidate "height only" $old_width [outline_for [expr {$needed / $old_sites}] $row_height]]
set best ""
for {set step 0} {$step <= 2000} {incr step} {
  set width [expr {$old_width + $step * $site_width}]
  set height [outline_for [expr {$needed / [core_span $width $site_width]}] $row_height]
  set found [candidate "proposed" $width [expr {max($height, $old_height)}]]
  if {$best eq "" || abs([dict get $found ratio] - $middle) < abs([dict get $best ratio] - $middle) - 1e-6} {
    set best $found
  }
}
lappend candidates $best

# Report
set report [open $::env(FLOW_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel [format "routed partition %s: %d cells %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.2f %%" \
    $::env(FLOW_DEF) $cells $cell_area $macro_area $core_area [expr {100.0 * $used / $core_area}]]
  puts $channel [format "at %.1f %%: a core of %.0f um2, in whole sites and rows" $target $needed]
  puts $channel [format "%-12s %18s %8s %16s %7s %12s %12s" outline "partition um" util "die um" ratio \
    "partition um2" "die um2"]
  foreach found $candidates {
    dict with found {
      set partition_area [expr {$width * $height}]
      set die_area [expr {$die_width * $die_height}]
      set flags {}
      if {$utilization < $target - 2.0 || $utilization > $target + 2.0} {
        lappend flags "utilization off the band"
      }
      if {$ratio < $outline_ratio_min || $ratio > $outline_ratio_max} {
        lappend flags [format "ratio off %.2f to %.2f" $outline_ratio_min $outline_ratio_max]
      }
      if {$partition_area > $partition_ceiling || $die_area > $die_ceiling} {
        lappend flags "over a ceiling"
      }
      puts $channel [format "%-12s %8.2f x %7.2f %7.2f%% %7.0f x %6.0f %7.3f %12.0f %12.0f  %s" $label \
        $width $height $utilization $die_width $die_height $ratio $partition_area $die_area [join $flags {, }]]
    }
  }
  puts $channel [format "ceilings: partition %.0f um2, die %.0f um2" $partition_ceiling $die_ceiling]
  dict with best {
    puts $channel [format "settings: flow/quad/settings.tcl die_width %.2f, die_height %.2f" $width $height]
    puts $channel [format "the top follows: die %.0f x %.0f um, partition rows at %s um, channels %.0f um at most" \
      $die_width $die_height [partition_rows $height] $channel_max]
    puts $channel [format "and with it: %d spare groups up the east column, the pins moved with their edges and\
      partitions from %s" [expr {int(($die_height - 2 * $core_margin) / $spare_east_pitch)}] $pin_table_outline]
  }
}
close $report
