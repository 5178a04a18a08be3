# ============================================================================
# post_drt.tcl : ACC offsets measured and resized on the routed top
# ============================================================================

source $::env(PCA_ROOT)/flow/pin_arrival.tcl
source $::env(PCA_ROOT)/flow/corner_rc.tcl

set ::offset_block [ord::get_db_block]
set ::offset_scene $::env(BALANCE_SCENE)
set ::offset_low   [expr {$::env(CLOCK_OFFSET_NS) + $::env(CLOCK_OFFSET_ROUTED_MIN)}]
set ::offset_high  [expr {$::env(CLOCK_OFFSET_NS) + $::env(CLOCK_OFFSET_ROUTED_MAX)}]
set ::offset_aim   [expr {($::offset_low + $::offset_high) / 2.0}]

# ----------------------------------------------------------------------------
# Reference and offsets
# ----------------------------------------------------------------------------

# The reference is the mean arrival of every flip-flop of core_clk, macros
# and partitions left out, as make measure counts it.
set ::offset_flops {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set inst [$::offset_block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    lappend ::offset_flops [get_full_name $pin]
  }
}

set ::offset_sinks {}
foreach pattern $::env(CLOCK_OFFSET_PINS) {
  foreach pin [get_pins $pattern] {
    lappend ::offset_sinks [get_full_name $pin]
  }
}

proc ::offset_reference {} {
  set total 0.0
  foreach pin $::offset_flops {
    set total [expr {$total + [::pin_arrival $pin $::offset_scene core_clk]}]
  }
  return [expr {$total / [llength $::offset_flops]}]
}

proc ::offset_of {sink reference} {
  return [expr {$reference - [::pin_arrival $sink $::offset_scene core_clk]}]
}

# The routed wires are extracted at the slow corner's RC without fill, as
# sign-off extracts them. The fill, drawn after this step, adds a few tens
# of picoseconds to every offset, which the window leaves room for.
proc ::offset_extract {round} {
  set ::env(RC_RULES) $::env(CLOCK_OFFSET_RC_RULES)
  set ::env(RC_CAP)   $::env(CLOCK_OFFSET_RC_CAP)
  set spef $::env(RESULTS_DIR)/5_2_offsets_$round.spef
  ::corner_spef $spef
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Delay cells of a pin
# ----------------------------------------------------------------------------

# The head buffer that drives the long wire, any trim cells and the delay
# cell beside the pin
proc ::offset_cells {sink} {
  set cells {}
  set pin [get_pins $sink]
  while {1} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set name [get_full_name [get_property $driver instance]]
    if {![regexp {^accum_offset_(head|leaf|trim)_} $name]} {
      break
    }
    lappend cells $name
    set pin [get_pins $name/A]
  }
  return $cells
}

# A cell is resized in place, to a master no wider than its own, so that
# the rows stay legal and the filler step closes the gap. The schedule's
# cells are kept from repair, so each is released while it is resized.
proc ::offset_masters {name} {
  set width [[[$::offset_block findInst $name] getMaster] getWidth]
  set masters {}
  foreach cell [lsort -unique [concat $::env(CLOCK_OFFSET_DELAY_CELLS) $::env(CLOCK_OFFSET_TRIM_CELLS)]] {
    if {[[[ord::get_db] findMaster $cell] getWidth] <= $width} {
      lappend masters $cell
    }
  }
  return $masters
}

proc ::offset_swap {name cell} {
  set inst [$::offset_block findInst $name]
  if {[[$inst getMaster] getName] eq $cell} {
    return
  }
  $inst setDoNotTouch 0
  replace_cell $name $cell
  $inst setDoNotTouch 1
}

# Every choice of masters for a pin's cells is timed on the routed
# parasitics. A choice whose head leaves a slew above the limit on the long
# wire is refused. Of the rest, the one nearest the middle of the window is
# kept, where each resized cell counts as 0.02 ns further off, so that a
# pin just outside the window keeps most of its cells. The wires of a
# resized cell are routed again afterwards, so the pin is measured once
# more in the next round.
proc ::offset_choices {names} {
  if {[llength $names] == 0} {
    return [list {}]
  }
  set choices {}
  foreach rest [::offset_choices [lrange $names 1 end]] {
    foreach cell [::offset_masters [lindex $names 0]] {
      lappend choices [concat [list $cell] $rest]
    }
  }
  return $choices
}

proc ::offset_resize {sink reference} {
  set names [::offset_cells $sink]
  set own [lmap name $names {[[$::offset_block findInst $name] getMaster] getName}]
  set best $own
  set best_offset [::offset_of $sink $reference]
  set best_score [expr {abs($best_offset - $::offset_aim)}]
  foreach choice [::offset_choices $names] {
    set changed 0
    foreach name $names cell $choice old $own {
      ::offset_swap $name $cell
      incr changed [expr {$cell ne $old}]
    }
    set slew [tcl::mathfunc::max {*}[lmap name $names {get_property [get_pins $name/X] slew_max}]]
    if {$slew > $::env(CLOCK_OFFSET_ROUTED_SLEW)} {
      continue
    }
    set offset [::offset_of $sink $reference]
    set score [expr {abs($offset - $::offset_aim) + 0.02 * $changed}]
    if {$score < $best_score} {
      set best $choice
      set best_offset $offset
      set best_score $score
    }
  }
  set resized {}
  foreach name $names cell $best old $own {
    ::offset_swap $name $cell
    if {$cell ne $old} {
      puts [format "OFFSET %s: %s from %s to %s" $sink $name $old $cell]
      lappend resized $name
    }
  }
  puts [format "OFFSET %s: %.3f ns expected on the routed wires" $sink $best_offset]
  return $resized
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set report [open $::env(PCA_BUILD)/routed_offsets.rpt w]
for {set round 0} {$round <= $::env(CLOCK_OFFSET_ROUTED_ROUNDS)} {incr round} {
  ::offset_extract $round
  set reference [::offset_reference]
  set resized {}
  foreach sink $::offset_sinks {
    set offset [::offset_of $sink $reference]
    set inside [expr {$offset >= $::offset_low && $offset <= $::offset_high}]
    set line [format "round %d  %-48s %.3f ns  window %.3f to %.3f ns  %s" $round $sink $offset \
      $::offset_low $::offset_high [expr {$inside ? "inside" : "outside"}]]
    puts "OFFSET $line"
    puts $report $line
    if {!$inside && $round < $::env(CLOCK_OFFSET_ROUTED_ROUNDS)} {
      lappend resized {*}[::offset_resize $sink $reference]
    }
  }
  if {[llength $resized] == 0} {
    break
  }

  # The nets of each resized cell lose their wires and are routed again
  global_route -start_incremental -allow_congestion
  foreach name $resized {
    foreach iterm [[$::offset_block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args
}
close $report
