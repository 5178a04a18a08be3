# ============================================================================
# floorplan.tcl : channel partition outline and area report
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
set target_area [expr {($placed_area + $macro_area) / $::env(UTILIZATION_TARGET)}]

# ----------------------------------------------------------------------------
# Outline for the target
# ----------------------------------------------------------------------------

# The die, not the core, is 2:1, so the margins enter the core's shape.
# The margin in y is rounded up to whole rows, because the core's lower
# edge snaps to the row grid. This outline is only reported.
set ratio  $::env(OUTLINE_ASPECT)
set row_height 3.78
set site_width 0.48
set margin_x $::env(DIE_MARGIN)
set margin_y [expr {ceil($margin_x / $row_height) * $row_height}]

set b [expr {2.0 * ($ratio * $margin_y - $margin_x)}]
set target_height [expr {(-$b + sqrt($b * $b + 4.0 * $ratio * $target_area)) / (2.0 * $ratio)}]
set target_height [expr {ceil($target_height / $row_height) * $row_height}]
set target_width  [expr {$ratio * $target_height + $b}]
set target_width  [expr {ceil($target_width / $site_width) * $site_width}]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

lassign $::env(OUTLINE_DIE) die_x0 die_y0 die_x1 die_y1
lassign $::env(OUTLINE_CORE) core_x0 core_y0 core_x1 core_y1
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set rows  [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error "core of [format {%.2f x %.2f} $core_width $core_height] um is not whole rows and sites"
}
# Margins are compared to 1 nm, because the outline is given in decimal um.
set slack 0.001
if {$core_x0 - $die_x0 < $margin_x - $slack || $die_x1 - $core_x1 < $margin_x - $slack
    || $core_y0 - $die_y0 < $margin_y - $slack || $die_y1 - $core_y1 < $margin_y - $slack} {
  error "core $::env(OUTLINE_CORE) leaves less than the die margin inside $::env(OUTLINE_DIE)"
}

# The SRAM block must fit at the east end with its corridor.
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set block_width [expr {2.0 * $sram_width + $::env(MACRO_PAIR_GAP)}]
set corridor    [expr {$core_height - 2.0 * $sram_height}]
if {$corridor < $::env(MACRO_CORRIDOR_MIN) || $block_width > 0.8 * $core_width} {
  error "SRAM block of [format %.1f $block_width] um and corridor of [format %.1f $corridor] um do not fit a core of [format {%.1f x %.1f} $core_width $core_height] um"
}

set ::env(DIE_AREA)  $::env(OUTLINE_DIE)
set ::env(CORE_AREA) $::env(OUTLINE_CORE)
unset -nocomplain ::env(CORE_UTILIZATION)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set utilization [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]
set target_die_width  [expr {$target_width + 2.0 * $margin_x}]
set target_die_height [expr {$target_height + 2.0 * $margin_y}]
set target_percent    [expr {round($::env(UTILIZATION_TARGET) * 100)}]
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
  [format "%-34s %12.1f um" "SRAM corridor" $corridor] \
  [format "%-34s %12s um" "core at $target_percent %" [format "%.2f x %.2f" $target_width $target_height]] \
  [format "%-34s %12s um" "die at $target_percent %" [format "%.2f x %.2f" $target_die_width $target_die_height]] \
  [format "%-34s %12.4f mm2" "die area at $target_percent %" [expr {$target_die_width * $target_die_height / 1e6}]]]
set report [open $::env(PCA_BUILD)/outline.rpt w]
foreach line $lines {
  puts "OUTLINE $line"
  puts $report $line
}
close $report
