# ============================================================================
# measure_spef.tcl : parasitics of a final database for flat timing
# ============================================================================

read_db $::env(MEASURE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PCA_ROOT)/flow/fill_extraction.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(MEASURE_SPEF)
