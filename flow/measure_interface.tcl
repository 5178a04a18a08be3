# ============================================================================
# measure_interface.tcl : smp_clk trunk and cfg_clk phase, one corner
# ============================================================================

source $::env(PCA_ROOT)/flow/measure_result.tcl

set corner   [::measure_env MEASURE_CORNER]
set db_file  [::measure_env MEASURE_DB]
set spef     [::measure_env MEASURE_SPEF]
set channels [::measure_env MEASURE_CHANNELS]
set spread   [::measure_env MEASURE_PHASE_SPREAD]
lassign [::measure_env MEASURE_SAMPLE_WINDOW] window_early window_late

set items {}
foreach channel $channels {
  lappend items "smp_clk trunk to $channel/smp_clk, $corner" "sample window of $channel at smp_clk pin, $corner"
}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  lappend items "$from to $to setup slack, $corner" "$from to $to hold slack, $corner"
}
lappend items "cfg_clk phase error, late, $corner" "cfg_clk phase error, early, $corner"

# The SPEF comes from the flat run, and one older than the database belongs
# to an earlier layout.
set problem ""
foreach file [list $db_file $spef] {
  if {![file exists $file]} {
    set problem "no $file"
  }
}
if {$problem eq "" && [file mtime $spef] < [file mtime $db_file]} {
  set problem "$spef is older than $db_file"
}
if {$problem ne ""} {
  foreach item $items {
    ::measure_missing $item $problem
  }
  ::measure_finish "interface $corner"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# The partitions are timed by their Liberty view of this corner, as sign-off
# times the top, so each partition's smp_clk pin is a leaf pin and the
# reference of its channel's sample budgets.
foreach lib [::measure_env MEASURE_LIBS] {
  read_liberty $lib
}
read_db $db_file
read_spef $spef
set ::clock_tree_built 1
read_sdc [::measure_env MEASURE_SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# smp_clk trunk
# ----------------------------------------------------------------------------

# T is the smp_clk edge at the partition pin, early and late, from the edge
# at the block's pin. The window restates the sample budgets (counted from
# that partition pin) against the block's pin: hold is timed from the early
# edge and setup from the late one.
foreach channel $channels {
  set trunk_item  "smp_clk trunk to $channel/smp_clk, $corner"
  set window_item "sample window of $channel at smp_clk pin, $corner"
  set pin [get_pins -quiet $channel/smp_clk]
  set early ""
  set late  ""
  if {[llength $pin] == 1} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    ::measure_missing $trunk_item "no smp_clk arrival at $channel/smp_clk"
    ::measure_missing $window_item "no trunk delay"
    continue
  }
  ::measure_line 1 $trunk_item [format "%.3f %.3f ns" $early $late] "early and late, measured"
  ::measure_line 1 $window_item \
    [format "%.3f %.3f ns" [expr {$window_early + $early}] [expr {$window_late + $late}]] \
    [format "%.1f + T early, %.1f + T late" $window_early $window_late]
}

# ----------------------------------------------------------------------------
# cfg_clk and core_clk
# ----------------------------------------------------------------------------

set slack [dict create]
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach {side check} {max setup min hold} {
    set item "$from to $to $check slack, $corner"
    set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      ::measure_missing $item "no constrained path"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    dict set slack $from $check $worst
    ::measure_line [expr {$worst >= 0.0}] $item [format "%.3f ns" $worst] "at least 0.000 ns"
  }
}

# A cfg_clk edge that reaches its pin late by e takes e from the setup of
# the paths into core_clk and from the hold of the paths out of it, and an
# early one the opposite. The slacks already hold the inter-clock spread,
# which is added back.
set phase {
  late  {cfg_clk setup core_clk hold}
  early {cfg_clk hold core_clk setup}
}
foreach {direction checks} $phase {
  set item "cfg_clk phase error, $direction, $corner"
  set values {}
  foreach {from check} $checks {
    if {[dict exists $slack $from $check]} {
      lappend values [dict get $slack $from $check]
    }
  }
  if {[llength $values] != 2} {
    ::measure_missing $item "a slack is missing"
    continue
  }
  set tolerance [expr {$spread + [tcl::mathfunc::min {*}$values]}]
  ::measure_line [expr {$tolerance >= $spread}] $item [format "%.3f ns" $tolerance] \
    [format "at least %.3f ns" $spread]
}

::measure_finish "interface $corner"
