# ============================================================================
# measure_spef.tcl : parasitics of a final database at one corner
# ============================================================================

source $::env(PCA_ROOT)/flow/corner_rc.tcl

read_db $::env(MEASURE_DB)
::corner_spef $::env(MEASURE_SPEF)
