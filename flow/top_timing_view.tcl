# ============================================================================
# top_timing_view.tcl : Liberty view of the routed top, one corner
# ============================================================================

# One corner per session, because a session with several corners writes
# the slow clock-to-output into the fast view.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# Driving cells are left out, since they would count into every arc.
set source [open $::env(VIEW_SDC)]
set constraints [open $::env(VIEW_LIB).sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $::env(VIEW_LIB).sdc
set_propagated_clock [all_clocks]

# Parasitics
# The view reads the SPEF that sign-off timed this corner with, rather than
# extracting again. Sign-off scales its capacitance by corner, while the
# flow's own extraction gives the same nominal RC at every corner, so an
# extracted view would not match the timing that was signed off. The SPEF
# comes after the SDC, because the SDC's output loads are timed wrongly
# until the SPEF is read again.
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
