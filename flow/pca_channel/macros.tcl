# ============================================================================
# macros.tcl : corner-turn SRAM block at the east end
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  error "expected 4 corner-turn SRAMs, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# 2 x 2 block
# ----------------------------------------------------------------------------

# Banks 0 and 1 sit at R0 along the north edge and banks 2 and 3 at MX
# along the south edge, so every pin row faces the corridor between them.
set master [[lindex $banks 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set gap    [expr {round($::env(MACRO_PAIR_GAP) * $dbu)}]

set east_x [expr {[$core xMax] - $width}]
set west_x [expr {$east_x - $gap - $width}]
set north_y [expr {[$core yMax] - $height}]
set south_y [$core yMin]

foreach inst $banks x [list $west_x $east_x $west_x $east_x] \
        y [list $north_y $north_y $south_y $south_y] orient {R0 R0 MX MX} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts [format "MACRO %-32s %-3s %10.2f %10.2f" [$inst getName] $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
