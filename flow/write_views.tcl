# ============================================================================
# write_views.tcl : DEF and abstract of a saved stage
# ============================================================================

read_db $::env(VIEW_DB)
if {[info exists ::env(VIEW_DEF)]} {
  write_def $::env(VIEW_DEF)
}

# The default bloat is kept, because -bloat_occupied_layers writes the
# signal pins without shapes.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef $::env(VIEW_LEF)
}
