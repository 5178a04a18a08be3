# ============================================================================
# metal_fill.tcl : floating metal fill of a routed level
# ============================================================================

read_db $::env(FILL_DB_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc ::microns {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Keep-out regions
# ----------------------------------------------------------------------------

# Each region is a layer and a box in database units. The fill command
# takes no regions and fills over obstructions, so the shapes that land in
# a region are removed afterwards.
set keepouts {}
proc ::keep_out {layers box margin} {
  lassign $box x0 y0 x1 y1
  set grow [::microns $margin]
  foreach layer $layers {
    lappend ::keepouts [list $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
                          [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
}

proc ::box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# SRAMs and hardened partitions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] in $::env(FILL_PARTITION_MASTERS)} {
    ::keep_out $::env(FILL_PARTITION_LAYERS) [::box_of [$inst getBBox]] $::env(FILL_PARTITION_HALO)
  } else {
    ::keep_out $::env(FILL_LAYERS) [::box_of [$inst getBBox]] $::env(FILL_MACRO_HALO)
  }
}

# Pin areas at the edges
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      ::keep_out $::env(FILL_LAYERS) [::box_of $box] $::env(FILL_PIN_HALO)
    }
  }
}

# Spare groups keep their lower metals free for a metal-only change
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [::box_of [$inst getBBox]]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] x0 y0 x1 y1
    lassign $box a0 b0 a1 b1
    set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  dict set spare_boxes $group $box
}
dict for {group box} $spare_boxes {
  ::keep_out $::env(FILL_SPARE_LAYERS) $box $::env(FILL_SPARE_HALO)
}
puts "FILL keep-out regions [llength $keepouts], spare groups [dict size $spare_boxes]"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill stays clear of the die's edge, so that a neighbour's fill keeps its
# spacing to this level's.
set die  [$block getDieArea]
set edge [::microns $::env(FILL_EDGE)]
set area [lmap value [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] \
                           [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]] {
  expr {double($value) / $dbu}
}]

# A metal-only change fills again only the regions that it cleared.
set areas [list $area]
if {[info exists ::env(FILL_AREAS)]} {
  set stream [open $::env(FILL_AREAS)]
  set areas {}
  foreach line [split [read $stream] \n] {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line x0 y0 x1 y1
    lassign $area a0 b0 a1 b1
    set region [list [expr {max($x0, $a0)}] [expr {max($y0, $b0)}] [expr {min($x1, $a1)}] [expr {min($y1, $b1)}]]
    if {[lindex $region 0] < [lindex $region 2] && [lindex $region 1] < [lindex $region 3]} {
      lappend areas $region
    }
  }
  close $stream
}

set start [clock milliseconds]
foreach region $areas {
  density_fill -rules $::env(FILL_RULES) -area $region
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

proc ::in_keepout {layer rect} {
  foreach region $::keepouts {
    lassign $region keep x0 y0 x1 y1
    if {$keep eq $layer && [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach fill [$block getFills] {
  if {[::in_keepout [[$fill getTechLayer] getName] [$fill getRect]]} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "FILL removed from keep-out regions: $removed"

# ----------------------------------------------------------------------------
# Check and report
# ----------------------------------------------------------------------------

set count   [dict create]
set covered [dict create]
set intrusions 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect  [$fill getRect]
  dict incr count $layer
  dict set covered $layer [expr {([dict exists $covered $layer] ? [dict get $covered $layer] : 0.0) \
                                 + double([$rect dx]) * [$rect dy] / ($dbu * $dbu)}]
  incr intrusions [::in_keepout $layer $rect]
}

set empty {}
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set report [open $::env(FILL_REPORT) w]
puts $report [format "%-10s %8s %12s %8s" layer shapes area_um2 share]
foreach layer $::env(FILL_LAYERS) {
  set shapes [expr {[dict exists $count $layer] ? [dict get $count $layer] : 0}]
  set sum    [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  puts $report [format "%-10s %8d %12.0f %7.2f%%" $layer $shapes $sum [expr {100.0 * $sum / $die_area}]]
  if {$shapes == 0} {
    lappend empty $layer
  }
}
puts $report [format "fill time %.1f s, keep-out regions %d" $seconds [llength $keepouts]]
close $report
puts "FILL time [format %.1f $seconds] s"

if {$intrusions > 0 || [llength $empty] > 0} {
  error "fill: $intrusions shapes in keep-out regions, no fill on {$empty}"
}

write_db $::env(FILL_DB_OUT)
