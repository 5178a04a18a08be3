# ============================================================================
# pre_cts.tcl : scheduled-offset clock pins taken off the tree
# ============================================================================

# The tree builder ignores latencies set on pins, so the pins of a scheduled
# offset leave the clock net here and post_cts.tcl hangs them on an earlier
# tap of the finished tree.
set block [ord::get_db_block]
set ::offset_sinks {}
foreach pattern $::env(CLOCK_OFFSET_PINS) {
  lassign [split $pattern /] inst_pattern pin_name
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $::env(CLOCK_OFFSET_CLOCK)} {
      error "[$inst getName]/$pin_name is not on $::env(CLOCK_OFFSET_CLOCK)"
    }
    $iterm disconnect
    lappend ::offset_sinks [$inst getName]/$pin_name
  }
}
if {[llength $::offset_sinks] == 0} {
  error "no pin matches CLOCK_OFFSET_PINS $::env(CLOCK_OFFSET_PINS)"
}
puts "OFFSET [llength $::offset_sinks] pins taken off $::env(CLOCK_OFFSET_CLOCK) for the tree"
