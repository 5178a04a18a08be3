# ============================================================================
# pins.tcl : top pins from the pin plan, after the column and banks
# ============================================================================

# The sample pins face the partitions' own pins, so the column and banks are
# placed here, ahead of the pins.
source $::env(PCA_ROOT)/flow/pca_top/macros.tcl

source $::env(PCA_ROOT)/flow/pin_plan.tcl
place_pin_plan $::env(PIN_PLAN)
