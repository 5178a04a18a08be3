# ============================================================================
# scan_map.tcl : flip-flops and their mux-D scan twins
# ============================================================================

set ::scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan data and enable pins of the twins
set ::scan_data_pin   SCD
set ::scan_enable_pin SCE
