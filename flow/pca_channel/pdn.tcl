# ============================================================================
# pdn.tcl : channel partition power grid on Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 stripes run to the die edge and are the partition's supply
# pins, which the top reaches from TopMetal2. Metal5 stripes in the core
# would run beside the Metal1 rails and leave channels that the grid
# builder cannot repair, so Metal5 is used over the SRAMs only.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# stripes cross each macro and drop onto them.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 15.12 -offset 5.04
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
