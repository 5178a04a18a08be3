# ============================================================================
# measure_setup_trace.tcl : one level's setup at the slow corner, with one
# choice of cell library and parasitics, for make setup-trace
# ============================================================================
#
# The project's measurements read the kit's cell library and the project's
# own extraction at the slow corner's RC; sign-off reads the flow platform's
# copy of the library and its own extraction. This session times the routed
# level with one of each, so that the four sessions of make setup-trace part
# the two causes of a difference on a path.
#
# Inputs (environment): TRACE_DB, TRACE_SPEF, TRACE_SDC, TRACE_LIBS,
# TRACE_ENDPOINT (a register's data pin), TRACE_NAME (a label).
# Output: one line "TRACE name worst tns endpoint worst_pin", in ns, on
# stdout.

foreach name {TRACE_DB TRACE_SPEF TRACE_SDC TRACE_LIBS TRACE_ENDPOINT TRACE_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup trace: $name is not set"
  }
}
foreach file [concat $::env(TRACE_DB) $::env(TRACE_SPEF) $::env(TRACE_SDC) $::env(TRACE_LIBS)] {
  if {![file readable $file]} {
    error "setup trace: $file is missing"
  }
}

foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_db $::env(TRACE_DB)
if {![read_spef $::env(TRACE_SPEF)]} {
  error "setup trace: $::env(TRACE_SPEF) was not read"
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

set endpoint [get_pins -quiet $::env(TRACE_ENDPOINT)]
if {[llength $endpoint] != 1} {
  error "setup trace: endpoint $::env(TRACE_ENDPOINT) not found"
}

set worst [sta::worst_slack_cmd max]
set first [lindex [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
if {$first eq ""} {
  error "setup trace: no setup path"
}
set worst_pin [get_full_name [$first pin]]
set tns   [sta::total_negative_slack_cmd max]
set path  [sta::find_timing_paths -path_delay max -to $endpoint -group_path_count 1]
if {[llength $path] != 1} {
  error "setup trace: no setup path to $::env(TRACE_ENDPOINT)"
}
set slack [[lindex $path 0] slack]

report_checks -path_delay max -to $endpoint -fields {cap slew fanout} -digits 3
report_checks -path_delay max -through $worst_pin -fields {cap slew fanout} -digits 3
puts [format "TRACE %s %.3f %.3f %.3f %s" $::env(TRACE_NAME) \
  [expr {$worst * 1e9}] [expr {$tns * 1e9}] [expr {$slack * 1e9}] $worst_pin]
