# ============================================================================
# pin_wires.tcl : wires that leave the signal pins of a block
# ============================================================================

if {[info exists ::env(PIN_WIRES_DB)]} {
  read_db $::env(PIN_WIRES_DB)
} else {
  foreach lef $::env(PIN_WIRES_LEFS) {
    read_lef $lef
  }
  read_def $::env(PIN_WIRES_DEF)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out   [open $::env(PIN_WIRES_OUT) w]

puts $out "units [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

proc touches {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {$dx * $dx + $dy * $dy < $gap * $gap}]
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc wire_boxes {wire} {
  set boxes {}
  set itr   [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend boxes {*}[via_boxes $via $x $y]
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                       [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# A master box placed with the instance's orientation, whose outline then
# starts at the instance's lower left corner
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0    {lappend corners $x $y}
      R90   {lappend corners [expr {$height - $y}] $x}
      R180  {lappend corners [expr {$width - $x}] [expr {$height - $y}]}
      R270  {lappend corners $y [expr {$width - $x}]}
      MY    {lappend corners [expr {$width - $x}] $y}
      MX    {lappend corners $x [expr {$height - $y}]}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {$height - $y}] [expr {$width - $x}]}
    }
  }
  lassign $corners x1 y1 x2 y2
  set origin [$inst getBBox]
  return [list [expr {[$origin xMin] + min($x1, $x2)}] [expr {[$origin yMin] + min($y1, $y2)}] \
            [expr {[$origin xMin] + max($x1, $x2)}] [expr {[$origin yMin] + max($y1, $y2)}]]
}

# ----------------------------------------------------------------------------
# Wire of each signal pin
# ----------------------------------------------------------------------------

# The net's shapes on the pin's layer are gathered from the pin outwards, each
# one touching the shapes already taken or closer to them than the layer's
# spacing.
set regions {}
set taken   {}
set reach   [expr {[$block getDefUnits]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net   [$bterm getNet]
  set name  [$bterm getName]
  set boxes {}
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set boxes [wire_boxes [$net getWire]]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set gap   [[$tech findLayer $layer] getSpacing]
      set group [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      puts $out "pin $name $layer [lindex $group 0]"
      set rest {}
      foreach shape $boxes {
        if {[lindex $shape 0] eq $layer} {
          lappend rest [lrange $shape 1 end]
        }
      }
      set grown 1
      while {$grown} {
        set grown 0
        set left {}
        foreach shape $rest {
          set near 0
          foreach member $group {
            if {[touches $shape $member $gap]} {
              set near 1
              break
            }
          }
          if {$near} {
            lappend group $shape
            puts $out "wire $name $layer $shape"
            set grown 1
          } else {
            lappend left $shape
          }
        }
        set rest $left
      }
      foreach shape $group {
        dict set taken "$layer $shape" 1
        lassign $shape x1 y1 x2 y2
        lappend regions [list $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
                           [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Other metal near the pin wires
# ----------------------------------------------------------------------------

# Regions are binned on a coarse grid, so that each shape of the block is
# held against the few regions that share its bins.
set bin [expr {20 * [$block getDefUnits]}]
set bins {}
foreach region $regions {
  lassign $region layer x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend bins "$layer $i $j" [lrange $region 1 end]
    }
  }
}

proc near_pin {layer box} {
  if {[dict exists $::taken "$layer $box"]} {
    return 0
  }
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      if {![dict exists $::bins "$layer $i $j"]} {
        continue
      }
      foreach region [dict get $::bins "$layer $i $j"] {
        if {[touches $box $region 1]} {
          return 1
        }
      }
    }
  }
  return 0
}

set count 0
proc metal {layer box} {
  if {[near_pin $layer $box]} {
    puts $::out "metal $layer $box"
    incr ::count
  }
}

foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_boxes [$net getWire]] {
      metal [lindex $shape 0] [lrange $shape 1 end]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [via_boxes $via $x $y] {
          metal [lindex $shape 0] [lrange $shape 1 end]
        }
      } else {
        metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master  [$inst getMaster]
  set boxes   [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      metal [$layer getName] [placed_box $inst $box]
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

close $out
puts "pin_wires: [llength $regions] pin wire shapes, $count other shapes near them"
