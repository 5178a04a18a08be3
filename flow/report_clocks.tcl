# ============================================================================
# report_clocks.tcl : tree latency, skew, offsets and hold buffers
# ============================================================================

source $::env(PCA_ROOT)/flow/pin_arrival.tcl

define_corners {*}$::env(REPORT_CORNERS)
foreach corner $::env(REPORT_CORNERS) {
  foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_ROUTED)} {
  source $::env(PCA_ROOT)/flow/fill_extraction.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Flip-flops only, as the port budgets count them: macros and clock gates
# are left out, and latches are balanced by the tree but not counted.
foreach clock $::env(REPORT_CLOCKS) {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  foreach scene $::env(REPORT_CORNERS) {
    set times [lmap pin $pins {::pin_arrival $pin $scene $clock}]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [tcl::mathfunc::min {*}$times]
    set late  [tcl::mathfunc::max {*}$times]
    dict set means $clock $scene $mean
    lappend lines [format "%-10s %-5s %6d registers  mean %6.3f  earliest %6.3f  latest %6.3f  spread %6.3f ns" \
      $clock $scene [llength $pins] $mean $early $late [expr {$late - $early}]]
  }
}

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------

set offsets [open $::env(REPORT_OFFSETS)]
foreach entry [split [string trim [read $offsets]] \n] {
  lassign $entry clock pin plan
  foreach scene $::env(REPORT_CORNERS) {
    set mean    [dict get $means $clock $scene]
    set arrival [::pin_arrival $pin $scene $clock]
    set offset  [expr {$mean - $arrival}]
    lappend lines [format "offset %-56s %-5s arrival %6.3f  offset %6.3f  plan %4.2f  error %+6.3f ns" \
      $pin $scene $arrival $offset $plan [expr {$offset - $plan}]]
  }
}
close $offsets

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
lappend lines [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area, %.2f %%" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

set report [open $::env(REPORT_FILE) w]
foreach line $lines {
  puts "CLOCKS $line"
  puts $report $line
}
close $report
