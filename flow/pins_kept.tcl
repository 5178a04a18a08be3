# ============================================================================
# pins_kept.tcl : signal pins still as planned after pin placement
# ============================================================================

# The stock placement runs the pin placer again after global placement. It
# leaves fixed pins alone, and this check stops the flow should any pin of
# the plan have moved all the same.
source $::env(PCA_ROOT)/flow/pin_plan.tcl
check_pin_plan $::env(PIN_PLAN)
