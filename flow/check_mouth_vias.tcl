# ============================================================================
# check_mouth_vias.tcl : no supply via in the gap near a channel mouth
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(MOUTH_REACH) * $dbu)}]
set gap   [expr {round($::env(PARTITION_GAP) * $dbu)}]

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Mouth regions
# ----------------------------------------------------------------------------

# Each region is the gap beside one channel, from the reach below the
# channel to the reach above it, as the placement blockage there.
set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
if {[llength $partitions] < 2} {
  error "[llength $partitions] instances of $::env(PARTITION_MASTER), so no channel mouth"
}
set partitions [lsort -integer -index 0 $partitions]
set east [[[lindex $partitions 0 1] getBBox] xMax]

set regions [list]
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set south [[[lindex $lower 1] getBBox] yMax]
  set north [[[lindex $upper 1] getBBox] yMin]
  lappend regions [list $east [expr {$south - $reach}] [expr {$east + $gap}] [expr {$north + $reach}] \
    $south $north]
}

# ----------------------------------------------------------------------------
# Supply vias
# ----------------------------------------------------------------------------

# Every via of a supply net is checked, whatever grid or hook laid it. The
# nearest via east of the partitions is reported for each mouth.
set inside 0
set checked 0
array set nearest {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      incr checked
      set index 0
      foreach region $regions {
        lassign $region x0 y0 x1 y1 south north
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          incr inside
          if {$inside <= 10} {
            lassign [$box getViaXY] x y
            puts "FAIL   [$net getName] via at [microns $x] [microns $y] um inside the reach of the mouth at [microns $south] um"
          }
        }
        if {[$box xMin] >= $east} {
          set dx [expr {[$box xMin] - $east}]
          set dy [expr {max(0, $south - [$box yMax], [$box yMin] - $north)}]
          set distance [expr {hypot($dx, $dy)}]
          if {![info exists nearest($index)] || $distance < $nearest($index)} {
            set nearest($index) $distance
          }
        }
        incr index
      }
    }
  }
}
if {$checked == 0} {
  error "no supply via in $::env(CHECK_DB)"
}

set index 0
foreach region $regions {
  lassign $region x0 y0 x1 y1 south north
  puts [format "MOUTH  channel %s to %s um: nearest supply via %s um from the mouth" \
    [microns $south] [microns $north] [microns $nearest($index)]]
  incr index
}
if {$inside > 0} {
  puts "FAIL   $inside supply vias within $::env(MOUTH_REACH) um of a mouth in the gap"
  exit 1
}
puts "PASS   none of $checked supply vias within $::env(MOUTH_REACH) um of a mouth in the gap"
