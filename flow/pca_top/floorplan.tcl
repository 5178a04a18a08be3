# ============================================================================
# floorplan.tcl : top outline and area report
# ============================================================================

source $::env(PCA_ROOT)/flow/scan_map.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized areas
# ----------------------------------------------------------------------------

set cell_area  0.0
set scan_area  0.0
set sram_area  0.0
set sram_count 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set partition $master
    incr partitions
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    set sram $master
    set sram_area [expr {$sram_area + $area}]
    incr sram_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $::scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $::scan_twin [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
if {$partitions != 4 || $sram_count != 8} {
  error "expected 4 partitions and 8 SRAMs, found $partitions and $sram_count"
}

set growth      $::env(BUFFER_GROWTH)
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]

# The spare groups, the only cells outside the function, widen the core by
# their share so that the function's cells keep the utilization target.
set spare_area  [expr {$placed_area * $::env(SPARE_GROWTH)}]
set placed_area [expr {$placed_area + $spare_area}]
set own_area    [expr {($placed_area + $sram_area) / $::env(UTILIZATION_TARGET)}]

# ----------------------------------------------------------------------------
# Outline for the target
# ----------------------------------------------------------------------------

# The partition column sets the height. The width follows from the top's
# own utilization, counted over the core less the four partition outlines.
# The margin in y is rounded up to whole rows, because the core's lower
# edge snaps to the row grid. This outline is only reported.
set row_height 3.78
set site_width 0.48
set margin_x   $::env(DIE_MARGIN)
set margin_east $::env(DIE_MARGIN_EAST)
set margin_y   [expr {ceil($margin_x / $row_height) * $row_height}]
set channel    $::env(PARTITION_CHANNEL)

set partition_width  [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set sram_width       [expr {double([$sram getWidth]) / $dbu}]

set column_height [expr {4.0 * $partition_height + 3.0 * $channel}]
set target_height [expr {ceil($column_height / $row_height) * $row_height}]
set fill_width    [expr {($own_area + 4.0 * $partition_width * $partition_height) / $target_height}]

# The banks sit flush with the east edge behind their west halo, and the
# logic column west of them must keep its least width.
set band        $::env(SAMPLE_BAND)
set least_width [expr {$band + $partition_width + $::env(PARTITION_GAP) + $::env(LOGIC_COLUMN_MIN) \
  + $::env(BANK_WEST_HALO) + $sram_width}]
set target_width [expr {max($fill_width, $least_width)}]
set target_width [expr {ceil($target_width / $site_width) * $site_width}]

# With the strip rule binding, the top's utilization follows the partition
# alone. The free area grows linearly with the partition height h at a fixed
# partition aspect, which gives the height at which the target is met.
set strip_rule [expr {$least_width - $band - $partition_width}]
set aspect     [expr {$partition_width / $partition_height}]
set target_partition_height [expr {($own_area - 3.0 * $channel * ($strip_rule + $band)) \
  / (3.0 * $channel * $aspect + 4.0 * ($strip_rule + $band))}]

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
if {$core_x0 - $die_x0 < $margin_x - $slack || $die_x1 - $core_x1 < $margin_east - $slack
    || $core_y0 - $die_y0 < $margin_y - $slack || $die_y1 - $core_y1 < $margin_y - $slack} {
  error "core $::env(OUTLINE_CORE) leaves less than the die margins inside $::env(OUTLINE_DIE)"
}
if {$column_height > $core_height + $slack || $least_width > $core_width + $slack} {
  error [format "partition column of %.2f x %.2f um does not fit the core of %.2f x %.2f um" \
    $least_width $column_height $core_width $core_height]
}

set ::env(DIE_AREA)  $::env(OUTLINE_DIE)
set ::env(CORE_AREA) $::env(OUTLINE_CORE)
unset -nocomplain ::env(CORE_UTILIZATION)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set die_area    [expr {$die_width * $die_height / 1e6}]
set strip       [expr {$core_width - $band - $partition_width}]
set column      [expr {$strip - $::env(PARTITION_GAP) - $::env(BANK_WEST_HALO) - $sram_width}]
set free_area   [expr {$core_width * $core_height - 4.0 * $partition_width * $partition_height}]
set utilization [expr {($placed_area + $sram_area) / $free_area}]
set target_die_width  [expr {$target_width + $margin_x + $margin_east}]
set target_die_height [expr {$target_height + 2.0 * $margin_y}]
set target_percent    [expr {round($::env(UTILIZATION_TARGET) * 100)}]

set lines [list \
  [format "%-34s %12.1f um2" "synthesized standard cells" $cell_area] \
  [format "%-34s %12.1f um2" "scan twins" $scan_area] \
  [format "%-34s %12.1f um2" "spare groups (+[expr {round($::env(SPARE_GROWTH) * 100)}]%)" $spare_area] \
  [format "%-34s %12.1f um2" "placed estimate (+[expr {round($growth * 100)}]%)" $placed_area] \
  [format "%-34s %12.1f um2" "SRAMs ($sram_count)" $sram_area] \
  [format "%-34s %12s um" "partition" [format "%.2f x %.2f" $partition_width $partition_height]] \
  [format "%-34s %12.1f %%" "utilization" [expr {100.0 * $utilization}]] \
  [format "%-34s %12s um" "core" [format "%.2f x %.2f" $core_width $core_height]] \
  [format "%-34s %12.1f um" "sample band west of the partitions" $band] \
  [format "%-34s %12.1f um" "east strip" $strip] \
  [format "%-34s %12.1f um" "logic column west of the banks" $column] \
  [format "%-34s %12s um" "die" [format "%.2f x %.2f" $die_width $die_height]] \
  [format "%-34s %12.2f" "height over width" [expr {$die_height / $die_width}]] \
  [format "%-34s %12.4f mm2" "die area" $die_area] \
  [format "%-34s %12.1f um" "core width for the target" $fill_width] \
  [format "%-34s %12.1f um" "core width from the strip rule" $least_width] \
  [format "%-34s %12.1f um" "partition height for the target" $target_partition_height] \
  [format "%-34s %12s um" "core at $target_percent %" [format "%.2f x %.2f" $target_width $target_height]] \
  [format "%-34s %12s um" "die at $target_percent %" [format "%.2f x %.2f" $target_die_width $target_die_height]] \
  [format "%-34s %12.4f mm2" "die area at $target_percent %" [expr {$target_die_width * $target_die_height / 1e6}]]]
if {$die_area > $::env(OUTLINE_LIMIT)} {
  lappend lines [format "%-34s %12.4f mm2" "over the outline limit by" [expr {$die_area - $::env(OUTLINE_LIMIT)}]]
}
set report [open $::env(PCA_BUILD)/outline.rpt w]
foreach line $lines {
  puts "OUTLINE $line"
  puts $report $line
}
close $report
