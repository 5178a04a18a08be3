# ============================================================================
# report_place.tcl : slack, area and outline of a placed level
# ============================================================================

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

# ----------------------------------------------------------------------------
# Setup slack per clock
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend lines [format "%-30s %12s" "worst setup slack $name" "no path"]
    continue
  }
  lappend lines [format "%-30s %12.3f ns" "worst setup slack $name" [get_property [lindex $paths 0] slack]]
}
lappend lines [format "%-30s %12s ns" "total negative setup slack" \
  [sta::format_time [sta::total_negative_slack_cmd max] 3]]

# ----------------------------------------------------------------------------
# Area and outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set partition_area [expr {$partition_area + $area}]
    }
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $sram_area) / ($core_area - $partition_area)}]

lappend lines [format "%-30s %12d" "placed standard cells" $cells]
lappend lines [format "%-30s %12.4f mm2" "placed standard-cell area" [expr {$cell_area / 1e6}]]
lappend lines [format "%-30s %12.1f %%" "utilization" [expr {100.0 * $utilization}]]
lappend lines [format "%-30s %12s um" "die" [format "%.2f x %.2f" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
lappend lines [format "%-30s %12.4f mm2" "die area" \
  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu / 1e6}]]

set report [open $::env(REPORT_FILE) w]
foreach line $lines {
  puts "PLACED $line"
  puts $report $line
}
close $report
