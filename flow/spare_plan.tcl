# ============================================================================
# spare_plan.tcl : spare group kinds and grid sites
# ============================================================================

# Instance name of member k of a kind in group g, such as spare_07_nand2_1
proc ::spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc ::spare_name {group master index} {
  return [format "spare_%02d_%s_%d" $group [::spare_kind $master] $index]
}

proc ::spare_inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Group sites of a level, in database units, from south-west to north-east.
# The grid covers the core, or at the top the strip east of the partition
# column. A site over an SRAM or its halo moves to the nearest free point
# beside it. Sites in a bank row are dropped when drop_sram_rows is set.
proc ::spare_sites {block pitch halo_x halo_y west_halo gap drop_sram_rows clearance} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x_min [$core xMin]

  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend srams [$inst getBBox]
    } else {
      set x_min [expr {max($x_min, [[$inst getBBox] xMax] + round($gap * $dbu))}]
    }
  }

  # Keep-outs
  set hx [expr {round($halo_x * $dbu)}]
  set hy [expr {round($halo_y * $dbu)}]
  set hw [expr {round(max($halo_x, $west_halo) * $dbu)}]
  set moves {}
  foreach box $srams {
    lappend moves [list [expr {[$box xMin] - $hw}] [expr {[$box yMin] - $hy}] \
                        [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
  }
  # The bank rows run east from the banks' west edge over the whole stack,
  # and the halo column west of them moves its sites into the logic column,
  # corridor mouths included.
  set drops {}
  if {$drop_sram_rows && [llength $srams] > 0} {
    set stack_west  [tcl::mathfunc::min {*}[lmap box $srams {$box xMin}]]
    set stack_south [expr {[tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]] - $hy}]
    set stack_north [expr {[tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]] + $hy}]
    lappend drops [list $stack_west $stack_south [$core xMax] $stack_north]
    lappend moves [list [expr {$stack_west - $hw}] $stack_south $stack_west $stack_north]
  }

  # Grid
  set width  [expr {[$core xMax] - $x_min}]
  set height [$core dy]
  set step   [expr {$pitch * $dbu}]
  set columns [expr {max(1, round(double($width) / $step))}]
  set rows    [expr {max(1, round(double($height) / $step))}]
  set margin  [expr {round($clearance * $dbu)}]
  set region  [list [expr {$x_min + $margin}] [expr {[$core yMin] + $margin}] \
                    [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]

  set sites {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {round($x_min + ($i + 0.5) * $width / $columns)}]
      set y [expr {round([$core yMin] + ($j + 0.5) * $height / $rows)}]
      if {[llength [lmap box $drops {expr {[::spare_inside $x $y $box] ? 1 : [continue]}}]]} {
        continue
      }
      set blocking [lmap box $moves {expr {[::spare_inside $x $y $box] ? $box : [continue]}}]
      if {[llength $blocking] == 0} {
        lappend sites [list $x $y]
        continue
      }

      # Nearest free point on the four sides of the keep-out
      lassign [lindex $blocking 0] x1 y1 x2 y2
      set best {}
      foreach candidate [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                              [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
        lassign $candidate cx cy
        if {![::spare_inside $cx $cy $region]} {
          continue
        }
        set free 1
        foreach box [concat $moves $drops] {
          if {[::spare_inside $cx $cy $box]} {
            set free 0
          }
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$free && ($best eq "" || $distance < [lindex $best 2])} {
          set best [list $cx $cy $distance]
        }
      }
      if {$best ne ""} {
        lappend sites [lrange $best 0 1]
      }
    }
  }
  return $sites
}
