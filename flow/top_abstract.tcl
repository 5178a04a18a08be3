# ============================================================================
# top_abstract.tcl : abstract LEF of the routed top
# ============================================================================

foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(ABSTRACT_DEF)

# The default bloat is kept, because -bloat_occupied_layers writes the
# signal pins without shapes.
write_abstract_lef $::env(ABSTRACT_LEF)
