# ============================================================================
# check_placed.tcl : legal placement and connected supplies
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {ok name detail} {
  puts [format "%-6s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Macros and partitions are judged with the standard cells: overlaps,
# sites, rows and the core edge.
set illegal [catch {check_placement -verbose -report_file_name $::env(CHECK_REPORT)} message]
result [expr {!$illegal}] "placement legal" [expr {$illegal ? $message : "cells and macros"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The grid check follows shapes only, so a supply pin that was never joined
# to its net is looked for here.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $loose] == 0}] "supply pins joined" \
  [expr {[llength $loose] ? "[llength $loose] loose, such as [lindex $loose 0]" : "every instance"}]

set supplies [lmap net [$block getNets] {
  expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}
}]
result [expr {[llength $supplies] > 0}] "supply nets" $supplies
foreach name $supplies {
  set broken [catch {check_power_grid -net $name -error_file $::env(CHECK_REPORT).$name} message]
  result [expr {!$broken}] "grid $name connected" [expr {$broken ? $message : "all shapes"}]
}

puts "[expr {$failures ? "FAILED" : "PASSED"}] [$block getName]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
