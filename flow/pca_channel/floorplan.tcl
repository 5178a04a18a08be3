# ============================================================================
# floorplan.tcl : channel partition outline from the synthesized area
# ============================================================================

source $::env(PCA_ROOT)/flow/scan_map.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized areas
# ----------------------------------------------------------------------------

set cell_area   0.0
set scan_area   0.0
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set sram $master
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $::scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $::scan_twin [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

set growth      $::env(BUFFER_GROWTH)
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]

# The spare groups, the only cells outside the function, widen the core by
# their share so that the function's cells keep the utilization target.
set spare_area  [expr {$placed_area * $::env(SPARE_GROWTH)}]
set placed_area [expr {$placed_area + $spare_area}]
set core_area   [expr {($placed_area + $macro_area) / $::env(UTILIZATION_TARGET)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die, not the core, is 2:1, so the margins enter the core's shape.
# The margin in y is rounded up to whole rows, because the core's lower
# edge snaps to the row grid.
set ratio  $::env(OUTLINE_ASPECT)
set row_height 3.78
set site_width 0.48
set margin_x $::env(DIE_MARGIN)
set margin_y [expr {ceil($margin_x / $row_height) * $row_height}]

set b [expr {2.0 * ($ratio * $margin_y - $margin_x)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {$ratio * $core_height + $b}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]

# The SRAM block must fit at the east end with its corridor.
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set block_width [expr {2.0 * $sram_width + $::env(MACRO_PAIR_GAP)}]
set corridor    [expr {$core_height - 2.0 * $sram_height}]
if {$corridor < $::env(MACRO_CORRIDOR_MIN) || $block_width > 0.8 * $core_width} {
  error "SRAM block of [format %.1f $block_width] um and corridor of [format %.1f $corridor] um do not fit a core of [format {%.1f x %.1f} $core_width $core_height] um"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set utilization [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]
set lines [list \
  [format "%-34s %12.1f um2" "synthesized standard cells" $cell_area] \
  [format "%-34s %12.1f um2" "scan twins" $scan_area] \
  [format "%-34s %12.1f um2" "spare groups (+[expr {round($::env(SPARE_GROWTH) * 100)}]%)" $spare_area] \
  [format "%-34s %12.1f um2" "placed estimate (+[expr {round($growth * 100)}]%)" $placed_area] \
  [format "%-34s %12.1f um2" "macros ($macro_count)" $macro_area] \
  [format "%-34s %12.1f %%" "utilization" [expr {100.0 * $utilization}]] \
  [format "%-34s %12s um" "core" [format "%.2f x %.2f" $core_width $core_height]] \
  [format "%-34s %12s um" "die" [format "%.2f x %.2f" $die_width $die_height]] \
  [format "%-34s %12.4f mm2" "die area" [expr {$die_width * $die_height / 1e6}]] \
  [format "%-34s %12.1f um" "SRAM corridor" $corridor]]
set report [open $::env(PCA_BUILD)/outline.rpt w]
foreach line $lines {
  puts "OUTLINE $line"
  puts $report $line
}
close $report
