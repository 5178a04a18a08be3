# ============================================================================
# grid_em.tcl : supply wires, vias and pin shapes of a level
# ============================================================================

read_db $::env(EM_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(EM_SHAPES) w]

proc um {value} {
  return [format %.4f [expr {$value / $::micron}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

foreach name $::env(EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "Error: no net $name in $::env(EM_DB)"
    exit 1
  }

  # Special wires and via arrays
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [box_um $box] [$box getWireShapeType]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }

      # Cuts are counted from the via's own shapes, which holds for
      # generated arrays and for fixed vias alike.
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      lassign [$box getViaXY] x y

      # A via's own metal joins stacked cuts where no wire does, as under
      # the TopMetal1 feeds at the channel mouths.
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          puts $out [format "wire %s %s %s %s %s %s VIA" $name [$layer getName] \
            [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] \
            [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]]
        }
      }
      puts $out "via $name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [um $x] [um $y] [box_um $box] $cuts [$via getName]"
    }
  }

  # Block pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin $name [[$box getTechLayer] getName] [box_um $box] [$port getName]"
      }
    }
  }

  # Cell and macro supply pins
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      puts $out "cell $name [$layer getName] [box_um $rect] $master"
    }
  }
}

close $out
puts "EM shapes of $::env(EM_NETS) written to $::env(EM_SHAPES)"
