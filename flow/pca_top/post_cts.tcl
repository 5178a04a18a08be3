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
source $::env(PCA_ROOT)/flow/clock_prune.tcl

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Hold is repaired here without margin, and with the flow's margin only after
# global routing. With the margin here too, padded on placement parasitics,
# the top's short paths came out up to 0.36 ns over their hold margin once
# routed (AXI write address inputs, both modes), and the hold cells took
# 2.26% of the cell area. Without this step a scan path from a spare
# flip-flop into the accumulator's gated clock missed hold by 8 ps routed.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing -hold -hold_margin 0 -repair_tns 100 -match_cell_footprint -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene [sta::scenes] {
  report_checks -path_delay min_max -scene [$scene name] -format end -group_path_count 1 -digits 3
}
report_tns
