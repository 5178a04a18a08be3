# ============================================================================
# mouth_feeds.tcl : supply feeds for the rows at the channel mouths
# ============================================================================

# The core pairs keep out of the gap and the logic column, so a mouth row
# with a branch buffer can be far from its feed. A short TopMetal1 stub from
# the nearest TopMetal2 strap feeds the rails near the mouth. Stubs and vias
# stay MOUTH_REACH from the mouth, since stacks in the gap took the tracks
# that overflowed there (runs R9, R10 and R16).

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set reach        [dbu $::env(MOUTH_REACH)]
set band         [dbu $::env(MOUTH_FEED_BAND)]
set stub_width   [dbu 2.20]
set stub_spacing [dbu 3.00]
set rail_width   [dbu 0.44]
set strap_width  [dbu 4.00]
set metal1       [$tech findLayer Metal1]
set stub_layer   [$tech findLayer TopMetal1]
set strap_layer  [$tech findLayer TopMetal2]

# ----------------------------------------------------------------------------
# Mouths
# ----------------------------------------------------------------------------

set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set partition_east [[[lindex $partitions 0 1] getBBox] xMax]

set mouths [list]
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  lappend mouths [list [[[lindex $lower 1] getBBox] yMax] [[[lindex $upper 1] getBBox] yMin]]
}

# The stubs start one reach east of the partition edge, VDD first, at the
# spacing of the core pairs.
set stub_x(VDD) [expr {$partition_east + $reach + $stub_width / 2}]
set stub_x(VSS) [expr {$stub_x(VDD) + $stub_width + $stub_spacing}]

# ----------------------------------------------------------------------------
# Shapes of each net
# ----------------------------------------------------------------------------

# Rails, straps, stripes and the vias that the grid already uses. The hook
# runs inside a procedure of the flow, so the layers are passed in.
proc net_shapes {net metal1 stub_layer strap_layer stub_width rail_width strap_width} {
  set rails [list]
  set straps [list]
  set stripes [list]
  set rail_vias [list]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        # Only the vias of a core stripe over a rail or under a strap are
        # copied, by the sizes in their names.
        set key [[$via getBottomLayer] getName]
        set size [expr {$key eq [$stub_layer getName] ? $strap_width : $rail_width}]
        if {![dict exists $vias $key] && [string match "*_${stub_width}_${size}_*" [$via getName]]} {
          dict set vias $key $via
        }
        if {[$via getBottomLayer] eq $metal1} {
          lappend rail_vias [$box getViaXY]
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $metal1 && [$box getDX] > [$box getDY]} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq $strap_layer && [$box getDX] > [$box getDY]} {
        lappend straps [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {$layer eq $stub_layer && [$box getDY] > [$box getDX]} {
        lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return [dict create rails $rails straps [lsort -unique -integer $straps] \
    stripes $stripes rail_vias $rail_vias vias $vias]
}

# ----------------------------------------------------------------------------
# Stubs
# ----------------------------------------------------------------------------

set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes [net_shapes $net $metal1 $stub_layer $strap_layer $stub_width $rail_width $strap_width]
  set x $stub_x($name)
  set vias [dict get $shapes vias]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $vias $layer]} {
      error "$name has no grid via from $layer to copy"
    }
  }

  foreach mouth $mouths {
    lassign $mouth south north
    set low  [expr {$south - $band}]
    set high [expr {$north + $band}]

    # Rails of the net near the mouth that reach the stub
    set targets [list]
    foreach rail [dict get $shapes rails] {
      lassign $rail x0 x1 y
      if {$y >= $low && $y <= $high && $x0 <= $partition_east + $reach && $x1 >= $x + $stub_width} {
        lappend targets $y
      }
    }
    set targets [lsort -unique -integer $targets]
    if {[llength $targets] == 0} {
      continue
    }

    # A mouth whose rails already have a via of the net within the stub's
    # distance needs none.
    set fed 1
    foreach y $targets {
      set near 0
      foreach point [dict get $shapes rail_vias] {
        lassign $point via_x via_y
        if {$via_y == $y && $via_x > $partition_east && $via_x <= $x + $stub_width + $stub_spacing} {
          set near 1
          break
        }
      }
      if {!$near} {
        set fed 0
        break
      }
    }
    if {$fed} {
      puts [format "FEED %s mouth at %.2f um already fed" $name [expr {double($south) / $dbu}]]
      continue
    }

    # The nearest strap of the net sets the far end of the stub.
    set middle [expr {($south + $north) / 2}]
    set strap ""
    foreach y [dict get $shapes straps] {
      if {$strap eq "" || abs($y - $middle) < abs($strap - $middle)} {
        set strap $y
      }
    }
    if {$strap eq ""} {
      error "$name has no [$strap_layer getName] strap"
    }
    set y0 [expr {min($strap, [lindex $targets 0]) - [dbu 2.00]}]
    set y1 [expr {max($strap, [lindex $targets end]) + [dbu 2.00]}]

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $stub_layer [expr {$x - $stub_width / 2}] $y0 \
      [expr {$x + $stub_width / 2}] $y1 STRIPE
    odb::dbSBox_create $swire [dict get $vias TopMetal1] $x $strap STRIPE
    foreach y $targets {
      foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbSBox_create $swire [dict get $vias $layer] $x $y STRIPE
      }
    }
    incr added
    puts [format "FEED %s mouth at %.2f um: stub at x %.2f from %.2f to %.2f um, %d rails" \
      $name [expr {double($south) / $dbu}] [expr {double($x) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [llength $targets]]
  }
}
puts "FEED $added stubs"
