# ============================================================================
# measure_result.tcl : result lines and verdict of the measurements
# ============================================================================

set ::measure_lines  {}
set ::measure_failed 0

proc ::measure_line {ok item figure limit} {
  set line [format "%-4s  %-52s %12s   limit %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure $limit]
  lappend ::measure_lines $line
  if {!$ok} {
    incr ::measure_failed
  }
  puts "MEASURE $line"
}

# An item that cannot be measured fails with the reason in place of a figure
proc ::measure_missing {item reason} {
  set line [format "FAIL  %-52s %s" $item $reason]
  lappend ::measure_lines $line
  incr ::measure_failed
  puts "MEASURE $line"
}

proc ::measure_finish {title} {
  set count [llength $::measure_lines]
  set summary [format "%s: %d items, %d failed" $title $count $::measure_failed]
  if {$count == 0} {
    set summary "$title: nothing measured"
    incr ::measure_failed
  }
  lappend ::measure_lines [expr {$::measure_failed ? "FAILED" : "PASSED"}]\ $summary
  puts "MEASURE [lindex $::measure_lines end]"
  set report [open $::env(MEASURE_REPORT) w]
  puts $report [join $::measure_lines \n]
  close $report
  exit [expr {$::measure_failed ? 1 : 0}]
}

proc ::measure_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
