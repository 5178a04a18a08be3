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

# Each TopMetal1 stripe drops a via stack onto every Metal1 rail, which
# takes Metal2 to Metal5 tracks under it. The stripes therefore come in
# VDD and VSS pairs about 150 um apart, one of them in the sample band west
# of the partitions and the last over the middle of the banks, where only
# the corridor rows take its vias. No pair may stand in the gap, the logic
# column or the banks' west halo, where the wires that cross over the banks
# pass (one track over capacity beside a pair there in runs R9 and R10).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bank_west      [$core xMax]
set partition_east [$core xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  } elseif {[$master getType] eq "BLOCK"} {
    set bank_west  [expr {min($bank_west, [[$inst getBBox] xMin])}]
    set sram_width [expr {double([$master getWidth]) / $dbu}]
  }
}
set bank_start   [expr {double($bank_west - [$core xMin]) / $dbu}]
set column_start [expr {double($partition_east - [$core xMin]) / $dbu}]

set stripe_width 2.20
set pair_spacing 3.00
set pair_width   [expr {2 * $stripe_width + $pair_spacing}]
set band_pair    [expr {($::env(SAMPLE_BAND) - $::env(ROW_HALO_X) - $pair_width) / 2.0}]
set bank_pair    [expr {$bank_start + ($sram_width - $pair_width) / 2.0}]

# The pitch nearest 150 um that keeps every pair clear of them
set pair_pitch ""
set nearest [expr {round(($bank_pair - $band_pair) / 150.0)}]
foreach step {0 1 -1 2 -2 3 -3} {
  set pairs [expr {$nearest + $step}]
  set pitch [expr {($bank_pair - $band_pair) / $pairs}]
  set clear 1
  for {set index 0} {$index <= $pairs} {incr index} {
    set left [expr {$band_pair + $index * $pitch}]
    if {$left + $pair_width > $column_start && $left < $bank_start} {
      set clear 0
    }
  }
  if {$clear} {
    set pair_pitch [format %.2f $pitch]
    break
  }
}
if {$pair_pitch eq ""} {
  error "no stripe pitch keeps the pairs out of the gap, logic column and halo"
}
set pair_offset  [format %.2f [expr {$band_pair + $stripe_width / 2.0}]]
puts "GRID TopMetal1 pairs every $pair_pitch um from $pair_offset um"

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -spacing $pair_spacing \
  -pitch $pair_pitch -offset $pair_offset -extend_to_boundary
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
