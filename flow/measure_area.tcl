# ============================================================================
# measure_area.tcl : hold buffers, utilization and partition channels
# ============================================================================

source $::env(PCA_ROOT)/flow/measure_result.tcl

set level     [::measure_env MEASURE_LEVEL]
set db_file   [::measure_env MEASURE_DB]
set hold_max  [::measure_env MEASURE_HOLD_AREA_MAX]
set util_min  [::measure_env MEASURE_UTILIZATION_MIN]
set hold_name [::measure_env MEASURE_HOLD_NAMES]
set hold_cells [::measure_env MEASURE_HOLD_CELLS]
set partition_master $::env(MEASURE_PARTITION_MASTER)
set channel_max      $::env(MEASURE_CHANNEL_MAX)

set items [list "hold buffer area, $level" "utilization, $level" "utilization with spares, $level"]
if {$partition_master ne ""} {
  lappend items "channels between partitions"
}

if {![file exists $db_file]} {
  foreach item $items {
    ::measure_missing $item "no routed database $db_file"
  }
  ::measure_finish "$level area"
}

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::area {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

# Fill cells are left out of the standard-cell area. Hold repair names its
# buffers hold1, hold2 and so on. A cell of that name that is not a buffer or
# delay cell stops the count, since the name would then mean something else.
set cell_area 0.0
set spare_area 0.0
set spare_groups {}
set hold_area 0.0
set hold_count 0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    } else {
      set macro_area [expr {$macro_area + [::area [$inst getBBox]]}]
    }
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spare_groups $group
  }
  if {[regexp $hold_name [$inst getName]]} {
    set kinds [lmap pattern $hold_cells {string match $pattern [$master getName]}]
    if {1 ni $kinds} {
      error "[$inst getName] is a [$master getName], not a hold buffer"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  error "no standard cells in $db_file"
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set share [expr {100.0 * $hold_area / $cell_area}]
::measure_line [expr {$share <= $hold_max}] [lindex $items 0] [format "%.2f %%" $share] \
  [format "%.1f %% (%d cells, %.1f of %.1f um2)" $hold_max $hold_count $hold_area $cell_area]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# At the top the partitions' outlines are taken off the core, and their
# cells are not in this database.
# The target holds without the spare groups, and the spares may add at
# most one point to it.
set core_area [::area [$block getCoreArea]]
set partition_area [tcl::mathop::+ 0.0 {*}[lmap inst $partitions {::area [$inst getBBox]}]]
set free_area [expr {$core_area - $partition_area}]
set utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $free_area}]
set with_spares [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
::measure_line [expr {$utilization >= $util_min}] [lindex $items 1] [format "%.1f %%" $utilization] \
  [format "at least %.0f %% (cells %.4f, macros %.4f, free core %.4f mm2, spares left out)" $util_min \
    [expr {($cell_area - $spare_area) / 1e6}] [expr {$macro_area / 1e6}] [expr {$free_area / 1e6}]]
if {[llength $spare_groups] == 0} {
  ::measure_missing [lindex $items 2] "no spare cells in $db_file"
} else {
  ::measure_line [expr {$with_spares - $utilization <= 1.0}] [lindex $items 2] [format "%.1f %%" $with_spares] \
    [format "within 1 point (%d groups, %.1f um2, %.2f %% of cells)" [llength [lsort -unique $spare_groups]] \
      $spare_area [expr {100.0 * $spare_area / $cell_area}]]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# The partitions stand in one column, so each channel is the gap between
# one partition's south edge and the next one's north edge.
if {$partition_master ne ""} {
  set count [::measure_env MEASURE_PARTITION_COUNT]
  if {[llength $partitions] != $count} {
    ::measure_missing [lindex $items 2] "[llength $partitions] partitions, $count expected"
  } else {
    set column [lsort -integer -index 0 [lmap inst $partitions {
      list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getName]
    }]]
    for {set k 1} {$k < [llength $column]} {incr k} {
      lassign [lindex $column [expr {$k - 1}]] - south_top south_name
      lassign [lindex $column $k] north_bottom - north_name
      set width [expr {double($north_bottom - $south_top) / $dbu}]
      ::measure_line [expr {$width >= 0.0 && $width <= $channel_max}] \
        "channel between $north_name and $south_name" [format "%.2f um" $width] \
        [format "%.1f um" $channel_max]
    }
  }
}

::measure_finish "$level area"
