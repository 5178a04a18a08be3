# ============================================================================
# post_cts.tcl : scheduled offsets and timing repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/timing_modes.tcl

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------

# The smp_clk tree is left at its own latency. Delaying it to the core_clk
# tree for scan shift, where both carry scan_clk, made the top pad every
# sample input to match; the few paths between the two trees are padded
# here instead.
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

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/spare_keep.tcl

estimate_parasitics -placement
foreach scene [sta::scenes] {
  report_checks -path_delay min_max -scene [$scene name] -format end -group_path_count 1 -digits 3
}
report_tns
