# ============================================================================
# check_grid.tcl : supply nets of a routed level joined to their pins
# ============================================================================

# check_power_grid fails on any shape or pin of the net that the grid does
# not reach, the SRAMs' VDD!, VDDARRAY! and VSS! pins included.
read_db $::env(GRID_DB)
foreach net $::env(GRID_NETS) {
  check_power_grid -net $net -error_file $::env(GRID_REPORT_DIR)/grid_$net.rpt
  puts "GRID $net joined"
}
