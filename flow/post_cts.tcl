# ============================================================================
# post_cts.tcl : scheduled offsets and timing repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/timing_modes.tcl

# ----------------------------------------------------------------------------
# Tree balance and scheduled offsets
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/clock_balance.tcl
source $::env(PCA_ROOT)/flow/clock_offset.tcl
source $::env(PCA_ROOT)/flow/clock_prune.tcl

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
