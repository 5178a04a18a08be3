# ============================================================================
# clock_offset.tcl : early clock taps for the scheduled offsets
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock     $::env(CLOCK_OFFSET_CLOCK)
set scene     $::env(CLOCK_OFFSET_SCENE)
set offset    $::env(CLOCK_OFFSET_NS)
set tolerance $::env(CLOCK_OFFSET_TOLERANCE)
set reach     [expr {round($::env(CLOCK_OFFSET_REACH) * $dbu)}]
set leaf_cell $::env(CLOCK_OFFSET_BUFFER)

source $::env(PCA_ROOT)/flow/pin_arrival.tcl

proc ::offset_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::offset_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Tap candidates
# ----------------------------------------------------------------------------

# Taps are the outputs of the tree's own buffers, reached from the clock pin
# through buffers and an even number of inverters. Nets behind a clock gate
# are never taps. A net that already drives eight pins is left out, because
# one more load would break the fanout limit, and so is the net of a small
# buffer, whose registers would slow down under the extra wire.
set root [$block findNet $clock]
set taps {}
set queue [list [list $root 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net parity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set step 0
    } elseif {[string match sg13g2_inv_* $master]} {
      set step 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set next [$output getNet]
        set next_parity [expr {($parity + $step) % 2}]
        lappend queue [list $next $next_parity]
        if {$next_parity == 0 && $master in $::env(CLOCK_OFFSET_TAP_CELLS)
            && [llength [$next getITerms]] <= 8} {
          lappend taps [list $next $output]
        }
      }
    }
  }
}
puts "OFFSET [llength $taps] tap candidates on $clock"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set mean   [mean_clock_arrival $clock $scene]
set target [expr {$mean - $offset}]
puts [format "OFFSET mean register arrival %.3f ns at %s, target %.3f ns" $mean $scene $target]

set tap_arrival {}
foreach tap $taps {
  lassign $tap net output
  dict set tap_arrival [$net getName] [::pin_arrival [::offset_pin_name $output] $scene $clock]
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# Each pin gets a leaf buffer beside it and a head cell beside the driver
# of its tap. The head keeps the long wire to the pin off the tap, whose
# registers would otherwise arrive later, and it is a buffer or a delay cell
# as the target needs. The pair of tap and head whose arrival comes nearest
# the target is tried first. The delay from tap to pin is guessed for each
# head cell, with a share for the wire by its length, and the guess is
# replaced by what each try measures. A miss beyond the tolerance is undone
# and the next best pair is tried. Where no pair meets the tolerance, the
# best try is made again if it lies within the limit.
set estimate {}
foreach cell $::env(CLOCK_OFFSET_HEAD_CELLS) guess $::env(CLOCK_OFFSET_HEAD_GUESS) {
  dict set estimate $cell $guess
}
set wire_delay [expr {$::env(CLOCK_OFFSET_WIRE_NS_PER_MM) / 1000.0 / $dbu}]

proc ::offset_undo {block cells iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  foreach cell $cells {
    set inst [$block findInst $cell]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# A leaf buffer beside the pin and a head cell beside the tap's driver
proc ::offset_connect {block iterm sink tap cell leaf_cell leaf_at index} {
  set dbu [$block getDbUnitsPerMicron]
  $iterm connect $tap
  set leaf [get_full_name [insert_buffer -buffer_cell $leaf_cell -load_pins [get_pins $sink] \
    -location $leaf_at -buffer_name offset_buf_$index -net_name offset_net_$index]]
  set input [get_full_name [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]]
  set box [[[$tap getFirstOutput] getInst] getBBox]
  set head_at [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set head [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $input] \
    -location $head_at -buffer_name offset_head_$index -net_name offset_head_net_$index]]
  return [list $leaf $head]
}

set index 0
foreach sink $::offset_sinks {
  lassign [split $sink /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [::offset_point $iterm] pin_x pin_y
  set core [$block getCoreArea]
  set side [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1}]
  set leaf_at [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + $side * 12.0}]]

  set nearby {}
  foreach tap $taps {
    lassign $tap net output
    set distance {}
    foreach load [$net getITerms] {
      lassign [::offset_point $load] x y
      lappend distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    set distance [tcl::mathfunc::min {*}$distance]
    if {$distance <= $reach} {
      dict set nearby $net $distance
    }
  }
  if {[dict size $nearby] == 0} {
    error "no tap of $clock within $::env(CLOCK_OFFSET_REACH) um of $sink"
  }

  set tried {}
  set placed 0
  set best_try ""
  for {set attempt 0} {$attempt < 16 && !$placed} {incr attempt} {
    set best ""
    dict for {net distance} $nearby {
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      dict for {cell delay} $estimate {
        if {[list $net $cell] in $tried} {
          continue
        }
        set guess [expr {$delay + $wire_delay * $distance}]
        set error [expr {abs([dict get $tap_arrival [$net getName]] + $guess - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best [list $net $cell]
          set best_error $error
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lappend tried $best
    lassign $best tap cell

    set cells [::offset_connect $block $iterm $sink $tap $cell $leaf_cell $leaf_at $index]
    estimate_parasitics -placement
    set arrival  [::pin_arrival $sink $scene $clock]
    set tap_time [dict get $tap_arrival [$tap getName]]
    set miss     [expr {$arrival - $target}]
    dict set estimate $cell [expr {$arrival - $tap_time - $wire_delay * [dict get $nearby $tap]}]
    puts [format "OFFSET %s try %d on %s with %s: tap %.3f ns, pin %.3f ns, error %+.3f ns" \
      $sink $attempt [$tap getName] $cell $tap_time $arrival $miss]
    if {abs($miss) <= $tolerance} {
      set placed 1
      break
    }
    if {$best_try eq "" || abs($miss) < abs([lindex $best_try 2])} {
      set best_try [list $tap $cell $miss]
    }
    ::offset_undo $block $cells $iterm
  }
  if {!$placed} {
    lassign $best_try tap cell miss
    if {$best_try eq "" || abs($miss) > $::env(CLOCK_OFFSET_LIMIT)} {
      error "no tap of $clock brings $sink within $::env(CLOCK_OFFSET_LIMIT) ns of [format %.3f $target] ns"
    }
    set cells [::offset_connect $block $iterm $sink $tap $cell $leaf_cell $leaf_at $index]
    puts [format "OFFSET %s kept on %s with %s, error %+.3f ns" $sink [$tap getName] $cell $miss]
  }

  # Repair steps size and remove cells put in by hand unless they are kept
  foreach name $cells {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  }
  incr index
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Later taps load the earlier ones, so every pin is measured again. The
# pins and their plan are kept for the clock reports of later stages.
estimate_parasitics -placement
set mean [mean_clock_arrival $clock $scene]
set record [open $::env(PCA_BUILD)/clock_offsets.txt w]
foreach sink $::offset_sinks {
  set arrival [::pin_arrival $sink $scene $clock]
  puts [format "OFFSET %-56s %.3f ns, %.3f ns before the mean of %.3f ns" \
    $sink $arrival [expr {$mean - $arrival}] $mean]
  puts $record [list $clock $sink $offset]
}
close $record
