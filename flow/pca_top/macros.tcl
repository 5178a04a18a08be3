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
# the same place on each.
set channel [expr {round($::env(PARTITION_CHANNEL) * $dbu)}]
foreach index [lsort -integer [dict keys $channels]] {
  set inst [dict get $channels $index]
  set height [[$inst getMaster] getHeight]
  set y [expr {[$core yMax] - ($index + 1) * $height - $index * $channel}]
  place_fixed $inst [$core xMin] $y R0
}

# ----------------------------------------------------------------------------
# Accumulator banks
# ----------------------------------------------------------------------------

# Four face-to-face pairs from the south edge, each an MX bank below its
# corridor and an R0 bank above it, flush with the east edge. Only the west
# side gets a halo, which keeps the logic column clear of the pins' ends.
set master   [[lindex $banks 0] getMaster]
set width    [$master getWidth]
set height   [$master getHeight]
set corridor [expr {round($::env(BANK_CORRIDOR) * $dbu)}]
set pair_gap [expr {round($::env(BANK_PAIR_GAP) * $dbu)}]
set halo     [expr {round($::env(BANK_WEST_HALO) * $dbu)}]
set x [expr {[$core xMax] - $width}]
set y [$core yMin]

foreach {lower upper} $banks {
  place_fixed $lower $x $y MX
  place_fixed $upper $x [expr {$y + $height + $corridor}] R0
  foreach bank [list $lower $upper] {
    set box [$bank getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
  }
  set y [expr {$y + 2 * $height + $corridor + $pair_gap}]
}
