# ============================================================================
# grid_em_narrow.tcl : one supply strap narrowed, for the grid check's test
# ============================================================================

# Copies a level's database with its most heavily loaded strap on one layer
# narrowed. The strap is found from the sign-off's current file, and every
# wire and pin box of the net that holds that segment is narrowed about its
# centre line, because the pin boxes lie on the same metal. The grid check
# (grid_em.py) must fail on the copy with the unchanged currents; 'make
# probe-grid-em' runs both.
read_db $::env(EM_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set net [$block findNet $::env(EM_NARROW_NET)]
set layer [[ord::get_db_tech] findLayer $::env(EM_NARROW_LAYER)]
if {$net eq "NULL" || $layer eq "NULL"} {
  puts "Error: no net $::env(EM_NARROW_NET) or layer $::env(EM_NARROW_LAYER)"
  exit 1
}

# ----------------------------------------------------------------------------
# Heaviest segment
# ----------------------------------------------------------------------------

set currents [open $::env(EM_CURRENTS)]
gets $currents
set heaviest -1.0
while {[gets $currents line] >= 0} {
  lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
  if {$layer0 ne $::env(EM_NARROW_LAYER) || $layer1 ne $layer0} {
    continue
  }
  if {abs($amperes) > $heaviest} {
    set heaviest [expr {abs($amperes)}]
    set segment [list $x0 $y0 $x1 $y1]
  }
}
close $currents
if {$heaviest < 0} {
  puts "Error: no segment on $::env(EM_NARROW_LAYER) in $::env(EM_CURRENTS)"
  exit 1
}
lassign [lmap value $segment {expr {round($value * $micron)}}] x0 y0 x1 y1

# ----------------------------------------------------------------------------
# Narrowed boxes
# ----------------------------------------------------------------------------

proc holds {box} {
  expr {[$box xMin] <= min($::x0, $::x1) && [$box xMax] >= max($::x0, $::x1)
        && [$box yMin] <= min($::y0, $::y1) && [$box yMax] >= max($::y0, $::y1)}
}

# The new box keeps the segment's line as its centre, so that the solver's
# nodes on it stay inside.
proc narrowed {box} {
  set half [expr {round($::env(EM_NARROW_WIDTH) * $::micron / 2.0)}]
  if {$::y0 == $::y1} {
    return [list [$box xMin] [expr {$::y0 - $half}] [$box xMax] [expr {$::y0 + $half}]]
  }
  return [list [expr {$::x0 - $half}] [$box yMin] [expr {$::x0 + $half}] [$box yMax]]
}

set changed {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer || ![holds $box]} {
      continue
    }
    set shape [$box getWireShapeType]
    set new [narrowed $box]
    lappend changed "wire [$box getDX]x[$box getDY] to $new"
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer {*}$new $shape
  }
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $layer || ![holds $box]} {
        continue
      }
      set new [narrowed $box]
      lappend changed "pin [$box getDX]x[$box getDY] to $new"
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$new
    }
  }
}
if {![llength $changed]} {
  puts "Error: no box of $::env(EM_NARROW_NET) holds the segment $segment"
  exit 1
}

write_db $::env(EM_NARROW_OUT)
set note [open $::env(EM_NARROW_NOTE) w]
puts $note "$::env(EM_NARROW_NET) $::env(EM_NARROW_LAYER) strap at ([join [lrange $segment 0 1] {, }]) narrowed to $::env(EM_NARROW_WIDTH) um"
close $note
puts "Narrowed $::env(EM_NARROW_NET) on $::env(EM_NARROW_LAYER), $heaviest A at $segment:"
puts [join $changed \n]
