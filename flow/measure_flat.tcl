# ============================================================================
# measure_flat.tcl : flat timing of top and partitions, one scene
# ============================================================================

source $::env(PCA_ROOT)/flow/measure_result.tcl

set mode   [::measure_env MEASURE_MODE]
set corner [::measure_env MEASURE_CORNER]
set clocks [::measure_env MEASURE_CLOCKS]
set copies [::measure_env MEASURE_COPIES]
set top    [expr {[info exists ::env(MEASURE_TOP)] ? $::env(MEASURE_TOP) : "pca_top"}]

set insertion_max [::measure_env MEASURE_INSERTION_MAX]
set skew_max      [::measure_env MEASURE_SKEW_MAX]
set hold_min      [expr {$corner eq "fast" ? [::measure_env MEASURE_FLAT_HOLD_MIN] : 0.0}]

# Insertion delay and flat skew are slow-corner targets of the functional mode
set clock_items [expr {$mode eq "func" && $corner eq "slow"}]
set sample_items [expr {$mode eq "func"}]

set items {}
foreach clock $clocks {
  lappend items "$clock setup slack, flat $mode $corner" "$clock hold slack, flat $mode $corner"
}
if {$clock_items} {
  lappend items "core_clk insertion delay, port to any register"
  foreach clock $clocks {
    lappend items "$clock skew, flat registers"
  }
}
if {$sample_items} {
  foreach copy $copies {
    lappend items "smp_clk insertion, $copy registers, $corner"
  }
}

set inputs [list [::measure_env MEASURE_TOP_NETLIST] [::measure_env MEASURE_TOP_SPEF] \
  [::measure_env MEASURE_PARTITION_NETLIST] [::measure_env MEASURE_PARTITION_SPEF]]
foreach file $inputs {
  if {![file exists $file]} {
    foreach item $items {
      ::measure_missing $item "no $file, so no routed database of its level"
    }
    ::measure_finish "flat $mode $corner"
  }
}
lassign $inputs top_netlist top_spef partition_netlist partition_spef

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Linked from Liberty alone, so the partition's own view must not be read,
# or its copies would be timed as that view and not as their netlist.
foreach lib [::measure_env MEASURE_LIBS] {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes $top]} {
  error "$top does not link: a cell is in no Liberty file"
}

read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $partition_spef
}

set ::clock_tree_built 1
read_sdc [::measure_env MEASURE_SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack by capture clock
# ----------------------------------------------------------------------------

foreach clock $clocks {
  foreach {side check least} [list max setup 0.0 min hold $hold_min] {
    set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    set item "$clock $check slack, flat $mode $corner"
    if {[llength $ends] == 0} {
      ::measure_missing $item "no constrained path"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    ::measure_line [expr {$slack >= $least}] $item [format "%.3f ns" $slack] [format "at least %.3f ns" $least]
  }
}

# Worst paths of the corner, for the record
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    puts [format "FLAT worst %s %s %s: %.3f ns from %s (%s) to %s (%s)" $check $mode $corner \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_property [get_property $worst startpoint_clock] full_name] \
      [get_full_name [get_property $worst endpoint]] [get_property [get_property $worst endpoint_clock] full_name]]
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew across the hierarchy
# ----------------------------------------------------------------------------

# SRAM clock pins are the scheduled sinks, so only cells without a macro's
# timing model count as registers.
proc ::register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no register on $clock"
  }
  return $pins
}

proc ::arrivals {pins side} {
  set times {}
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {$side eq "late" ? $late : ($late + $early) / 2.0}]
  }
  return $times
}

if {$clock_items} {
  set insertion [tcl::mathfunc::max {*}[::arrivals [::register_pins core_clk] late]]
  ::measure_line [expr {$insertion <= $insertion_max}] "core_clk insertion delay, port to any register" \
    [format "%.3f ns" $insertion] [format "%.3f ns" $insertion_max]
  foreach clock $clocks {
    set pins [::register_pins $clock]
    set times [::arrivals $pins middle]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    ::measure_line [expr {$skew <= $skew_max}] "$clock skew, flat registers" [format "%.3f ns" $skew] \
      [format "%.3f ns (%d registers)" $skew_max [llength $pins]]
  }
}

# ----------------------------------------------------------------------------
# smp_clk registers of each partition
# ----------------------------------------------------------------------------

# The insertion delay from the block's smp_clk pin, which the integration
# notes give beside the trunk delay
if {$sample_items} {
  set sample_pins [::register_pins smp_clk]
  foreach copy $copies {
    set item "smp_clk insertion, $copy registers, $corner"
    set pins {}
    foreach pin $sample_pins {
      if {[string match $copy/* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      ::measure_missing $item "no smp_clk register in $copy"
      continue
    }
    set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set late  [tcl::mathfunc::max {*}[::arrivals $pins late]]
    set mean  [expr {[tcl::mathop::+ {*}[::arrivals $pins middle]] / double([llength $pins])}]
    ::measure_line 1 $item [format "%.3f %.3f %.3f ns" $early $mean $late] \
      [format "earliest, mean, latest of %d, measured" [llength $pins]]
  }
}

::measure_finish "flat $mode $corner"
