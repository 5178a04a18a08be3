# ============================================================================
# timing_view.tcl : Liberty view of the routed partition, one corner
# ============================================================================

# One corner per session, because a session with several corners writes
# the slow clock-to-output into the fast view.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Driving cells name the slow library, which this corner may not have read,
# and they would count into every arc of the view.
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

# Parasitics of this corner
source $::env(PCA_ROOT)/flow/corner_rc.tcl
::corner_spef $::env(VIEW_LIB).spef
read_spef $::env(VIEW_LIB).spef

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
