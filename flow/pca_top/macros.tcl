# ============================================================================
# macros.tcl : partition column and accumulator banks of the top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set channels {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
      error "partition [$inst getName] has no channel number"
    }
    dict set channels $index $inst
  } elseif {[$master getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[dict size $channels] != 4 || [llength $banks] != 8} {
  error "expected 4 partitions and 8 accumulator banks"
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts [format "MACRO %-32s %-3s %10.2f %10.2f" [$inst getName] $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Partition column
# ----------------------------------------------------------------------------

# Channel 0 is at the north. All four keep R0, so their clock pins sit at
# the same place on each. The band west of the column holds the rows for
# the sample ports' buffers, diodes and hold cells.
set channel [expr {round($::env(PARTITION_CHANNEL) * $dbu)}]
set west    [expr {[$core xMin] + round($::env(SAMPLE_BAND) * $dbu)}]
foreach index [lsort -integer [dict keys $channels]] {
  set inst [dict get $channels $index]
  set height [[$inst getMaster] getHeight]
  set y [expr {[$core yMax] - ($index + 1) * $height - $index * $channel}]
  place_fixed $inst $west $y R0
}

# The partition's abstract gives its own metal shape by shape, so the
# router took free tracks inside it and left spacing faults against that
# metal at the pins. Top wires stay out of the partitions but for the
# pins, which reach 0.72 um in from the edge.
set keep_out [expr {round(1.2 * $dbu)}]
set tech [[ord::get_db] getTech]
if {[llength [$block getObstructions]] == 0} {
  foreach inst [dict values $channels] {
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $keep_out}] [expr {[$box yMin] + $keep_out}] \
        [expr {[$box xMax] - $keep_out}] [expr {[$box yMax] - $keep_out}]
    }
  }
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Global placement keeps the top's logic out of the gap beside each channel
# mouth. Its cells there took the vertical tracks that the channel's wires
# and the clock muxes need, so other nets went round through the channel
# and overflowed its mouth (run R16). The blockage is soft, so the clock
# cells, port buffers and diodes that later steps place there still go in.
set reach [expr {round($::env(MOUTH_REACH) * $dbu)}]
set gap   [expr {round($::env(PARTITION_GAP) * $dbu)}]
set east  [expr {$west + [[[dict get $channels 0] getMaster] getWidth]}]
set order [lsort -integer [dict keys $channels]]
set soft  [lsearch -all -inline [lmap blockage [$block getBlockages] {$blockage isSoft}] 1]
if {[llength $soft] == 0} {
  foreach upper [lrange $order 0 end-1] lower [lrange $order 1 end] {
    set top    [[dict get $channels $upper] getBBox]
    set bottom [[dict get $channels $lower] getBBox]
    set blockage [odb::dbBlockage_create $block $east [expr {[$bottom yMax] - $reach}] \
      [expr {$east + $gap}] [expr {[$top yMin] + $reach}]]
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------------
# Accumulator banks
# ----------------------------------------------------------------------------

# Four pairs from the south edge, each an MX bank below its corridor and an
# R0 bank above it, flush with the east edge. Only the west side gets a
# halo, which keeps the logic column clear of the pins' ends. The top bank
# is turned to MX, so that its pins face the accumulator's logic north of
# the stack and its wires leave the column beside the stack.
set master   [[lindex $banks 0] getMaster]
set width    [$master getWidth]
set height   [$master getHeight]
set corridor [expr {round($::env(BANK_CORRIDOR) * $dbu)}]
set pair_gap [expr {round($::env(BANK_PAIR_GAP) * $dbu)}]
set halo     [expr {round($::env(BANK_WEST_HALO) * $dbu)}]
set x [expr {[$core xMax] - $width}]
set y [$core yMin]

set last [lindex $banks end]
foreach {lower upper} $banks {
  place_fixed $lower $x $y MX
  place_fixed $upper $x [expr {$y + $height + $corridor}] [expr {$upper eq $last ? "MX" : "R0"}]
  foreach bank [list $lower $upper] {
    set box [$bank getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
  }
  set y [expr {$y + 2 * $height + $corridor + $pair_gap}]
}
