# ============================================================================
# corner_rc.tcl : parasitics of one corner
# ============================================================================

# Sign-off's corners differ from nominal in capacitance alone, by the factor
# that its SPEF gives as its capacitance unit (RC_CAP), and the router's
# extraction has no such factor. The SPEF is written at nominal and its
# unit line is then set to the corner's factor, which read_spef applies to
# every capacitance in the file.
proc ::corner_spef {spef} {
  foreach name {RC_RULES RC_CAP} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "corner extraction: $name is not set"
    }
  }
  set rules $::env(RC_RULES)
  set factor $::env(RC_CAP)
  if {![file exists $rules]} {
    error "corner extraction: no rules file $rules"
  }
  if {![string is double -strict $factor] || $factor <= 0.0} {
    error "corner extraction: RC_CAP is '$factor', not a positive factor"
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PCA_ROOT)/flow/fill_extraction.tcl
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  set stream [open $spef]
  set text [read $stream]
  close $stream
  set unit "\n*C_UNIT 1 PF\n"
  set at [string first $unit $text]
  if {$at < 0 || $at > 4096} {
    error "corner extraction: $spef has no '*C_UNIT 1 PF' line in its header"
  }
  set stream [open $spef w]
  puts -nonewline $stream [string replace $text $at [expr {$at + [string length $unit] - 1}] \
    "\n*C_UNIT $factor PF\n"]
  close $stream
  puts "RC [file tail $rules], capacitance x $factor, $spef"
}
