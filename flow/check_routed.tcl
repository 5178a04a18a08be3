# ============================================================================
# check_routed.tcl : routed nets, router markers and slack of a level
# ============================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set corner $::env(CHECK_CORNER)
set failures 0

proc result {ok name detail} {
  puts [format "%-6s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------

# A signal net with two or more pins needs wires; supply nets are judged by
# the grid checks.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result [expr {[llength $unrouted] == 0}] "signal nets routed" \
  [expr {[llength $unrouted] ? "[llength $unrouted] unrouted, such as [lindex $unrouted 0]" : "every net"}]

# ----------------------------------------------------------------------------
# Buffers without a load
# ----------------------------------------------------------------------------

# A buffer or inverter whose output reaches no pin is left over from a tree
# or repair step. The clock stage removes them, so any one left fails. The
# spare cells of the spare plan (specification 10.5) are the one exception:
# an unused spare drives nothing by design, so cells named spare_* are
# counted apart and left out of the check.
set idle {}
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match "spare_*" [$inst getName]]} {
    incr spares
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      lappend idle [$inst getName]
    }
  }
}
result [expr {[llength $idle] == 0}] "buffers driving a load" \
  [expr {[llength $idle] ? "[llength $idle] without a load, such as [lindex $idle 0]" : "every buffer but $spares spares"}]

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# The router writes its remaining markers to this report, empty when none is
# left; a missing report is a failure, not a clean route.
if {![file exists $::env(CHECK_DRC)]} {
  result 0 "router markers" "no report $::env(CHECK_DRC)"
} else {
  set stream [open $::env(CHECK_DRC)]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  result [expr {$markers == 0}] "router markers" "$markers"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The driving cells name the slow library, which the fast corner does not
# read, so they are left out of this check's copy of the constraints.
set source [open $::env(CHECK_SDC)]
set copy_name [file rootname $::env(CHECK_REPORT)].sdc
set copy [open $copy_name w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $copy_name
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Slack is judged to the picosecond, the resolution of the reports
set setup [expr {round([sta::worst_slack_cmd max] * 1000.0) / 1000.0}]
set hold  [expr {round([sta::worst_slack_cmd min] * 1000.0) / 1000.0}]
if {$corner eq "slow"} {
  result [expr {$setup >= 0}] "setup slack $corner" [format "%.3f ns" $setup]
}
result [expr {$hold >= 0}] "hold slack $corner" [format "%.3f ns" $hold]

puts "[expr {$failures ? "FAILED" : "PASSED"}] [$block getName]-$corner: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
