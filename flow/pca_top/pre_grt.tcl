# ============================================================================
# pre_grt.tcl : top port buffers and diodes, partition pin diodes
# ============================================================================

# Modes, port buffers, SRAM read buffers and the diodes on the top's own
# inputs are as in the partition.
source $::env(PCA_ROOT)/flow/pre_grt.tcl

# ----------------------------------------------------------------------------
# Partition pin diodes
# ----------------------------------------------------------------------------

# The partition's abstract does not carry the antenna values of every pin,
# so a long top wire into a partition input, or from a partition output
# into a top gate, can break the rule in the merged GDS while the top's
# check passes. Each such pin and gate gets a diode beside it.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set diodes 0

# Nearest point in a row, since the west edge of the partition column has
# no rows beside it
set ::row_boxes [lmap row [$block getRows] {$row getBBox}]
proc ::nearest_row_point {x y} {
  set best ""
  foreach box $::row_boxes {
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

proc ::place_diode {block master net x y index} {
  set inst [odb::dbInst_create $block $master partition_diode_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # Clock trunk nets are kept from repair, which also bars a new pin
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $::env(PORT_DIODE_PIN)] connect $net
  $net setDoNotTouch $kept
}

# The first free site east of a point in its row, so that the legalizer
# leaves the diode in that row. The cells of the gap and the logic column
# are collected once, and each new diode joins them.
set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  }
}
set ::mouth_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $partition_east && [$box xMin] < $partition_east + 100000} {
    lappend ::mouth_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc ::free_site {x y master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set site $::site_width
  set moved 1
  while {$moved} {
    set moved 0
    foreach cell $::mouth_cells {
      lassign $cell x0 y0 x1 y1
      if {$x0 < $x + $width && $x1 > $x && $y0 < $y + $height && $y1 > $y} {
        set x [expr {int(ceil(double($x1) / $site)) * $site}]
        set moved 1
      }
    }
  }
  lappend ::mouth_cells [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  return [list $x $y]
}

# The shape of a partition pin on the partition's edge. The port also holds
# the wire that leaves the pin inside the partition, which would pull the
# pin's centre away from the edge.
proc ::edge_box {iterm} {
  set inst    [$iterm getInst]
  set master  [$inst getMaster]
  set outline [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    error "partition [$inst getName] is not placed R0"
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape xMin] == 0 || [$shape yMin] == 0 || [$shape xMax] == [$master getWidth]
          || [$shape yMax] == [$master getHeight]} {
        return [odb::Rect [expr {[$outline xMin] + [$shape xMin]}] [expr {[$outline yMin] + [$shape yMin]}] \
                  [expr {[$outline xMin] + [$shape xMax]}] [expr {[$outline yMin] + [$shape yMax]}]]
      }
    }
  }
  error "partition pin [[$iterm getMTerm] getName] has no shape on the edge"
}

set channel   [expr {round($::env(PARTITION_CHANNEL) * [$block getDbUnitsPerMicron])}]
set pin_depth [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # A pin on a south or north edge faces a channel, so its diode takes
      # the first free site level with the channel's middle. In the row
      # nearest the pin, the wire crossed twice the gcells that the
      # partition's edge cuts short, and overflowed the middle channel's
      # mouth (run R16).
      set box [::edge_box $iterm]
      set y [$box yCenter]
      set outline [$inst getBBox]
      if {[$box yMin] <= [$outline yMin] + $pin_depth} {
        set y [expr {[$outline yMin] - $channel / 2}]
      } elseif {[$box yMax] >= [$outline yMax] - $pin_depth} {
        set y [expr {[$outline yMax] + $channel / 2}]
      }
      set at [::nearest_row_point [$box xCenter] $y]
      if {$y != [$box yCenter]} {
        set at [::free_site {*}$at $diode]
      }

      # Along the west edge of the column the nearest row lies in a channel
      # far from the pin, so the diode goes beside the net's driver there.
      set reach [expr {abs([lindex $at 0] - [$box xCenter]) + abs([lindex $at 1] - [$box yCenter])}]
      set driver [$net getFirstOutput]
      if {$reach > $::env(PARTITION_DIODE_REACH) * [$block getDbUnitsPerMicron] && $driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        set at [::nearest_row_point $x $y]
      }
      ::place_diode $block $diode $net {*}$at $diodes
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} {
          continue
        }
        if {[[[$load getInst] getMaster] getType] in {BLOCK CORE_ANTENNACELL}} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        ::place_diode $block $diode $net $x $y $diodes
        incr diodes
      }
    }
  }
}
puts "DIODES $diodes antenna diodes on partition inputs and the gates that partitions drive"

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose
