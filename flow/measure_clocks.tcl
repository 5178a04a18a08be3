# ============================================================================
# measure_clocks.tcl : insertion delay, skew and offsets of one level
# ============================================================================

source $::env(PCA_ROOT)/flow/measure_result.tcl

set level      [::measure_env MEASURE_LEVEL]
set db_file    [::measure_env MEASURE_DB]
set spef_file  [::measure_env MEASURE_SPEF]
set clocks     [::measure_env MEASURE_CLOCKS]
set offsets    [::measure_env MEASURE_OFFSETS]
set pin_groups $::env(MEASURE_PIN_GROUPS)

set insertion_max [::measure_env MEASURE_INSERTION_MAX]
set skew_max      [::measure_env MEASURE_SKEW_MAX]
set tolerance     [::measure_env MEASURE_OFFSET_TOLERANCE]
set offset_max    [::measure_env MEASURE_OFFSET_MAX]
set spread_max    [::measure_env MEASURE_PIN_SPREAD_MAX]
set fanout_max    [::measure_env MEASURE_CLOCK_FANOUT_MAX]

set items [list "core_clk insertion delay, $level tree"]
foreach clock $clocks {
  lappend items "$clock skew, $level registers"
}
foreach {label pattern plan count} $offsets {
  lappend items "$label offsets, $pattern"
}
foreach {pattern count} $pin_groups {
  lappend items "arrival spread, $pattern"
}

proc ::fail_all {reason} {
  foreach item $::items {
    ::measure_missing $item $reason
  }
  ::measure_finish "$::level clocks"
}

if {![file exists $db_file]} {
  ::fail_all "no routed database $db_file"
}
if {![file exists $spef_file]} {
  ::fail_all "no parasitics $spef_file"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lib [::measure_env MEASURE_LIBS] {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc [::measure_env MEASURE_SDC]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Register clock pins of a clock, macros and partitions left out
proc ::register_pins {clock kind} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] {*}$kind -clock_pins] {
    set master [$::block findInst [get_full_name [get_property $pin instance]]]
    if {[[$master getMaster] getType] ne "BLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}

# A placed level has every register still on one or two clock nets, while
# the tree keeps each leaf net within the fanout limit.
foreach clock $clocks {
  set loads {}
  foreach pin [::register_pins $clock {}] {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
  }
  if {[dict size $loads] == 0} {
    ::fail_all "no register on $clock in $db_file"
  }
  set widest [tcl::mathfunc::max {*}[dict values $loads]]
  if {$widest > $fanout_max} {
    ::fail_all "no clock tree in $db_file ($widest registers on one $clock net)"
  }
}

# The slow corner's SPEF, as the setup margins read it. A driver without
# parasitics would be timed from pin loads alone, unless its net has no load.
if {![read_spef $spef_file]} {
  ::fail_all "$spef_file does not read"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)Found (\d+) partially unannotated} \
    $annotation -> count drivers unannotated]} {
  ::fail_all "no driver counts in the annotation report of $spef_file"
}
foreach name $drivers {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -of_objects $object]
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  ::fail_all "$unannotated loaded drivers without full parasitics in $spef_file"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The late arrival bounds the insertion delay. Skew and offsets use the
# middle of the early and late arrivals, as the port budgets count them,
# so the 5% derate does not widen the spread twice.
proc ::arrival {pin side} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {$side eq "late" ? $late : ($late + $early) / 2.0}]
}

proc ::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

set late [lmap pin [::register_pins core_clk {}] {::arrival $pin late}]
set insertion [tcl::mathfunc::max {*}$late]
::measure_line [expr {$insertion <= $insertion_max}] [lindex $items 0] \
  [format "%.3f ns" $insertion] [format "%.3f ns" $insertion_max]

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Flip-flops and latches count. The scheduled sinks are SRAM pins, which
# the register list leaves out.
foreach clock $clocks {
  set times [lmap pin [::register_pins $clock {}] {::arrival $pin middle}]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  ::measure_line [expr {$skew <= $skew_max}] "$clock skew, $level registers" \
    [format "%.3f ns" $skew] [format "%.3f ns (%d registers)" $skew_max [llength $times]]
}

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------

# The reference is the mean arrival of the flip-flops, the one that the port
# budgets and the tree's offset step count from.
set mean [::mean [lmap pin [::register_pins core_clk -edge_triggered] {::arrival $pin middle}]]
foreach {label pattern plan count} $offsets {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != $count} {
    ::measure_missing "$label offsets, $pattern" "[llength $pins] pins, $count expected"
    continue
  }
  foreach pin $pins {
    set offset [expr {$mean - [::arrival $pin middle]}]
    set ok [expr {abs($offset - $plan) <= $tolerance && $offset <= $offset_max}]
    ::measure_line $ok "$label offset [get_full_name $pin]" [format "%.3f ns" $offset] \
      [format "%.2f +- %.2f ns, at most %.2f" $plan $tolerance $offset_max]
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

foreach {pattern count} $pin_groups {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != $count} {
    ::measure_missing "arrival spread, $pattern" "[llength $pins] pins, $count expected"
    continue
  }
  set times [lmap pin $pins {::arrival $pin middle}]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  ::measure_line [expr {$spread <= $spread_max}] "arrival spread, $pattern" \
    [format "%.3f ns" $spread] [format "%.3f ns" $spread_max]
}

::measure_finish "$level clocks"
