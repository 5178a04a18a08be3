# ============================================================================
# power_feeds.tcl : supply feed points of the top and the partition
# ============================================================================

foreach lef $::env(FEEDS_LEFS) {
  read_lef $lef
}
read_def $::env(FEEDS_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set nets  $::env(FEEDS_NETS)

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The top's supply pins are its straps, so their layer is the strap layer.
# The partition's supply pins give the layer that the straps drop onto.
set strap_layer [[lindex [[lindex [[$block findBTerm [lindex $nets 0]] getBPins] 0] getBoxes] 0] getTechLayer]

set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FEEDS_PARTITION)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "no instance of $::env(FEEDS_PARTITION) in $::env(FEEDS_DEF)"
}
set master [[lindex $partitions 0] getMaster]

# ----------------------------------------------------------------------------
# Top feeds at the strap ends on the die edges
# ----------------------------------------------------------------------------

foreach net $nets {
  set points [list]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
        continue
      }
      set half [expr {min([$box getDX], [$box getDY]) / 2}]
      if {[$box getDX] >= [$box getDY]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
          lappend points [list [expr {[$box xMin] + $half}] $y]
        }
        if {[$box xMax] == [$die xMax]} {
          lappend points [list [expr {[$box xMax] - $half}] $y]
        }
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
          lappend points [list $x [expr {[$box yMin] + $half}]]
        }
        if {[$box yMax] == [$die yMax]} {
          lappend points [list $x [expr {[$box yMax] - $half}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "$net has no [$strap_layer getName] strap that ends on the die edge"
  }
  set top_feeds($net) [lsort -unique $points]
  puts [format "top        %-4s %4d feeds on [$strap_layer getName] strap ends" \
    $net [llength $top_feeds($net)]]
}

# ----------------------------------------------------------------------------
# Partition feeds at the strap vias onto its pins
# ----------------------------------------------------------------------------

# Each via from a strap down to a partition pin is a feed of that partition,
# kept in the partition's own coordinates.
foreach net $nets {
  set pin_boxes($net) [list]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_layer [$box getTechLayer]
        lappend pin_boxes($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pin_boxes($net)] == 0} {
    error "$::env(FEEDS_PARTITION) has no pin $net"
  }
}

foreach inst $partitions {
  set to_local [$inst getTransform]
  $to_local invert
  foreach net $nets {
    set feeds([$inst getName],$net) [list]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] ne $strap_layer || [$via getBottomLayer] ne $pin_layer} {
          continue
        }
        lassign [$box getViaXY] x y
        set point [odb::Point]
        $point setX $x
        $point setY $y
        $to_local apply $point
        set x [$point getX]
        set y [$point getY]
        foreach pin $pin_boxes($net) {
          lassign $pin x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend feeds([$inst getName],$net) [list $x $y]
            break
          }
        }
      }
    }
    set feeds([$inst getName],$net) [lsort -unique $feeds([$inst getName],$net)]
  }
}

# ----------------------------------------------------------------------------
# Sparsest partition feed per net
# ----------------------------------------------------------------------------

# The partition sign-off is run once, so each net takes the instance with
# the fewest feeds, and on a tie the longest pin end left without a feed.
proc longest_unfed_end {points boxes} {
  set longest 0
  foreach pin $boxes {
    lassign $pin x0 y0 x1 y1
    set upright [expr {($y1 - $y0) >= ($x1 - $x0)}]
    set along [list]
    foreach point $points {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend along [expr {$upright ? $y : $x}]
      }
    }
    if {[llength $along] == 0} {
      continue
    }
    set along [lsort -integer $along]
    set low   [expr {$upright ? $y0 : $x0}]
    set high  [expr {$upright ? $y1 : $x1}]
    set longest [expr {max($longest, [lindex $along 0] - $low, $high - [lindex $along end])}]
  }
  return $longest
}

foreach net $nets {
  set ranking [list]
  foreach inst $partitions {
    set name  [$inst getName]
    set count [llength $feeds($name,$net)]
    set end   [longest_unfed_end $feeds($name,$net) $pin_boxes($net)]
    lappend ranking [list $count [expr {-$end}] $name]
    puts [format "partition  %-4s %-12s %4d feeds, longest unfed pin end %s um" \
      $net $name $count [microns $end]]
  }
  set sparsest($net) [lindex [lsort -index 0 -integer [lsort -index 1 -integer $ranking]] 0 2]
  if {[llength $feeds($sparsest($net),$net)] == 0} {
    error "no [$strap_layer getName] strap reaches $net of $sparsest($net)"
  }
  puts "partition  $net takes the feeds of $sparsest($net)"
}

# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------

set marker "# Generated by flow/power_feeds.tcl"

proc source_lines {net layer points} {
  set lines [list "sources.$net = \["]
  set row ""
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y
    append row [format {["%s", %.3f, %.3f], } $layer [microns $x] [microns $y]]
    if {[string length $row] > 70} {
      lappend lines "  [string trimright $row]"
      set row ""
    }
  }
  if {$row ne ""} {
    lappend lines "  [string trimright $row]"
  }
  lappend lines "\]"
  return $lines
}

# The generated lines stand at the end of the [power] table, below the
# marker, and every key above the marker is kept as written.
proc write_power_table {path generated} {
  global marker
  set handle [open $path r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  set start [lsearch -exact $lines {[power]}]
  if {$start < 0} {
    set head [concat $lines [list "" {[power]}]]
    set kept [list]
    set tail [list]
  } else {
    set end [llength $lines]
    for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
      if {[string match {\[*} [lindex $lines $index]]} {
        set end $index
        break
      }
    }
    set head [lrange $lines 0 $start]
    set kept [list]
    foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
      if {[string match "$marker*" $line]} {
        break
      }
      lappend kept $line
    }
    while {[llength $kept] > 0 && [string trim [lindex $kept end]] eq ""} {
      set kept [lrange $kept 0 end-1]
    }
    set tail [lrange $lines $end end]
  }

  if {[llength $kept] > 0} {
    lappend kept ""
  }
  if {[llength $tail] > 0} {
    lappend generated ""
  }
  set handle [open $path w]
  puts $handle [join [concat $head $kept $generated $tail] "\n"]
  close $handle
}

# The header names the layout relative to the project, so that the tables
# read the same from any checkout.
set root [string trimright $::env(PCA_ROOT) /]
if {[string first "$root/" $::env(FEEDS_DEF)] != 0} {
  error "FEEDS_DEF $::env(FEEDS_DEF) lies outside the project $root"
}
set source_def [string range $::env(FEEDS_DEF) [string length "$root/"] end]

set generated [list "$marker from $source_def, do not edit." \
  "# Each net is fed where the chip's grid meets the [$strap_layer getName] strap ends on the die edge."]
foreach net $nets {
  set generated [concat $generated [source_lines $net [$strap_layer getName] $top_feeds($net)]]
}
write_power_table $::env(FEEDS_TOP_CONFIG) $generated

set generated [list "$marker from $source_def, do not edit." \
  "# Each net is fed only at the top's [$strap_layer getName] vias onto its pins, in the instance with the fewest."]
foreach net $nets {
  lappend generated "# $net as in $sparsest($net)"
  set generated [concat $generated [source_lines $net [$pin_layer getName] $feeds($sparsest($net),$net)]]
}
write_power_table $::env(FEEDS_PARTITION_CONFIG) $generated
