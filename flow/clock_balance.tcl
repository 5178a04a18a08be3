# ============================================================================
# clock_balance.tcl : root delay that balances one tree to another
# ============================================================================

# In scan shift one clock drives both trees, so the smaller tree is delayed
# at its root until its mean register arrival meets that of the larger
# one. Delay cells are tried from the longest down, and a cell that
# overshoots by more than the tolerance is taken out again.
set block     [ord::get_db_block]
set clock     $::env(CLOCK_BALANCE_CLOCK)
set reference $::env(CLOCK_BALANCE_REFERENCE)
set scene     $::env(CLOCK_OFFSET_SCENE)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set cells     [lreverse $::env(CLOCK_OFFSET_HEAD_CELLS)]

# remove_buffers is kept away from this, since an argument that matches
# nothing would strip every buffer of the design.
proc ::balance_undo {block name} {
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

estimate_parasitics -placement
set goal [mean_clock_arrival $reference $scene]
set gap  [expr {$goal - [mean_clock_arrival $clock $scene]}]
puts [format "BALANCE %s is %.3f ns before %s at %s" $clock $gap $reference $scene]

set index 0
set kept_cells {}
while {$gap > $tolerance} {
  set kept 0
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets $clock] \
      -buffer_name balance_delay_$index -net_name balance_net_$index]
    estimate_parasitics -placement
    set left [expr {$goal - [mean_clock_arrival $clock $scene]}]
    if {$left >= -$tolerance} {
      set kept 1
      break
    }
    ::balance_undo $block [get_full_name $buffer]
  }
  if {!$kept} {
    break
  }
  lappend kept_cells [get_full_name $buffer]
  puts [format "BALANCE %s after %s, %.3f ns left" [get_full_name $buffer] $cell $left]
  set gap $left
  incr index
}

# Each new cell goes between the clock pin and the cells before it, so the
# chain is kept from repair only once it is complete.
foreach name $kept_cells {
  set_dont_touch [get_cells $name]
}
