# ============================================================================
# pins.tcl : channel partition pins from the pin plan
# ============================================================================

source $::env(PCA_ROOT)/flow/pin_plan.tcl
place_pin_plan $::env(PIN_PLAN)
