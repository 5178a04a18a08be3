# ============================================================================
# post_cts.tcl : trunks, balance, ACC offset and repair of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/timing_modes.tcl

# Flat timing counts the shift budgets from the mean scan_clk arrival over
# every register of the block, the partitions' included, which at the fast
# corner lies about 0.26 ns after the top's own registers (run R9). The flow
# sees the top's registers alone, so it pads the outputs' hold in shift.
set_mode shift
set_output_delay {*}[at_mean_arrival scan_clk] -min -$::env(SHIFT_OUTPUT_HOLD_PAD) [all_outputs]
set_mode func

# ----------------------------------------------------------------------------
# Trunks and schedule
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/pca_top/clock_trunk.tcl
source $::env(PCA_ROOT)/flow/pca_top/clock_schedule.tcl
source $::env(PCA_ROOT)/flow/clock_prune.tcl

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold is repaired only after global routing. Padded here on placement
# parasitics, the top's short paths came out up to 0.36 ns over their hold
# margin once routed (AXI write address inputs, both modes), and the hold
# cells took 2.26% of the cell area against 1.73% without this step.
estimate_parasitics -placement
repair_timing_helper -setup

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
