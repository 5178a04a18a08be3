# ============================================================================
# post_cts.tcl : trunks, balance, ACC offset and repair of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/timing_modes.tcl

# ----------------------------------------------------------------------------
# Trunks and schedule
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/pca_top/clock_trunk.tcl
source $::env(PCA_ROOT)/flow/pca_top/clock_schedule.tcl

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [sta::scenes] {
  report_checks -path_delay min_max -scene [$scene name] -format end -group_path_count 1 -digits 3
}
report_tns
