# ============================================================================
# pdn.tcl : top power grid with TopMetal2 straps over the partitions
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

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 20.00 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

# The core straps on TopMetal2 cross each partition and drop onto its
# TopMetal1 supply pins.
define_pdn_grid -name partition_grid -macro -cells $::env(PARTITION_MASTER) \
  -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 15.12 -offset 5.04
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
