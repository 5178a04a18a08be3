# ============================================================================
# mode_constraints.tcl : constraints of one mode, resolved on the layout
# ============================================================================

foreach lef $::env(MODE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_def $::env(MODE_DEF)

# Port budgets
# The budgets count from the register nearest the mean clock arrival, which
# is found on the routed clock tree. The SDC is read after the parasitics,
# so that the written file names that register and needs no helper.
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp $::env(MODE_OUT)
