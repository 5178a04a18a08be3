# ============================================================================
# measure_skew_table.tcl : offset and hold-cost tables from corner reports
# ============================================================================

# Runs in tclsh on the reports of measure_skew.tcl and of make measure. A
# missing report, a line of unknown form or a figure that disagrees with
# make measure ends it with exit 1.
proc ::table_fail {reason} {
  puts "SKEW FAILED table: $reason"
  exit 1
}

proc ::table_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    ::table_fail "$name is not set"
  }
  return $::env($name)
}

set skew_dir    [::table_env SKEW_DIR]
set measure_dir [::table_env SKEW_MEASURE_DIR]
set levels      [::table_env SKEW_LEVELS]
set budget      [::table_env SKEW_HOLD_BUDGET]
set run         [::table_env SKEW_RUN]
set output      [::table_env SKEW_TABLE]
file delete -force $output

proc ::lines_of {file} {
  if {![file isfile $file]} {
    ::table_fail "no report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines [lsearch -all -inline -not -exact [split $text \n] ""]
  if {[llength $lines] == 0} {
    ::table_fail "empty report $file"
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Corner reports
# ----------------------------------------------------------------------------

# Fields of each kind of line, less the kind itself
set shapes [dict create level 1 corner 1 database 1 parasitics 1 reference 2 \
  sink 6 slack 3 cells 1 hold 10 holds 1]

proc ::read_corner {file} {
  set data [dict create sinks {} buffers {}]
  foreach line [::lines_of $file] {
    set fields [regexp -all -inline {\S+} $line]
    set kind [lindex $fields 0]
    if {![dict exists $::shapes $kind] || [llength $fields] != [dict get $::shapes $kind] + 1} {
      ::table_fail "unparsed line in $file: $line"
    }
    set values [lrange $fields 1 end]
    switch $kind {
      sink {
        lassign $values label pin arrival offset plan error
        dict set data sinks $pin [dict create label $label arrival $arrival offset $offset \
          plan $plan error $error]
      }
      hold {
        dict lappend data buffers $values
      }
      slack {
        dict set data slacks [lindex $values 0] [lrange $values 1 2]
      }
      default {
        dict set data $kind $values
      }
    }
  }
  foreach kind {level corner reference} {
    if {![dict exists $data $kind]} {
      ::table_fail "no $kind line in $file"
    }
  }
  if {[dict size [dict get $data sinks]] == 0} {
    ::table_fail "no sink in $file"
  }
  return $data
}

# ----------------------------------------------------------------------------
# Reports of make measure
# ----------------------------------------------------------------------------

# Offsets as clocks.rpt prints them
proc ::measure_offsets {file} {
  set offsets {}
  foreach line [::lines_of $file] {
    if {[regexp {^(PASS|FAIL)  \S+ offset } $line]} {
      if {![regexp {^(PASS|FAIL)  \S+ offset (\S+) +(-?[0-9.]+) ns   limit } $line -> - pin value]} {
        ::table_fail "unparsed line in $file: $line"
      }
      dict set offsets $pin $value
    } elseif {![regexp {^(PASS|FAIL)  |^(PASSED|FAILED) } $line]} {
      ::table_fail "unparsed line in $file: $line"
    }
  }
  return $offsets
}

# Hold-buffer count and area as area.rpt prints them
proc ::measure_hold {file} {
  foreach line [::lines_of $file] {
    if {[regexp {^(PASS|FAIL)  hold buffer area, } $line]} {
      if {![regexp {^(PASS|FAIL)  hold buffer area, \S+ +([0-9.]+) %   limit [0-9.]+ % \((\d+) cells, ([0-9.]+) of ([0-9.]+) um2\)$} \
            $line -> - share count area cells]} {
        ::table_fail "unparsed line in $file: $line"
      }
      return [list $share $count $area $cells]
    } elseif {![regexp {^(PASS|FAIL)  |^(PASSED|FAILED) } $line]} {
      ::table_fail "unparsed line in $file: $line"
    }
  }
  ::table_fail "no hold buffer line in $file"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set out {}
proc ::put {args} {
  lappend ::out [join $args ""]
}
proc ::rule {} {
  ::put [string repeat - 100]
}

::put "Scheduled offsets and their hold cost, run $run"
::put "Offset = reference - arrival, reference = mean flip-flop arrival of core_clk in the level."
::put "Arrivals are midway between early and late, in ns. measure is make measure's offset."
::put "hold out and hold in are the worst fast-corner hold slacks from the SRAM outputs and into its inputs."

foreach level $levels {
  set measure [::read_corner $skew_dir/$level.measure.rpt]
  set slow    [::read_corner $skew_dir/$level.slow.rpt]
  set fast    [::read_corner $skew_dir/$level.fast.rpt]
  foreach {name data} [list measure $measure slow $slow fast $fast] {
    if {[dict get $data level] ne $level} {
      ::table_fail "$level.$name.rpt is of [dict get $data level]"
    }
  }
  set pins [dict keys [dict get $slow sinks]]
  foreach {name data} [list measure $measure fast $fast] {
    if {[lsort [dict keys [dict get $data sinks]]] ne [lsort $pins]} {
      ::table_fail "$level: the $name report has other sinks than the slow one"
    }
  }

  # make measure's SPEF must give what make measure printed
  set printed [::measure_offsets $measure_dir/$level/clocks.rpt]
  foreach pin $pins {
    if {![dict exists $printed $pin]} {
      ::table_fail "$level: $pin is not in $measure_dir/$level/clocks.rpt"
    }
    set mine [dict get $measure sinks $pin offset]
    if {abs($mine - [dict get $printed $pin]) > 0.0005} {
      ::table_fail "$level: $pin offset $mine ns against [dict get $printed $pin] ns from make measure"
    }
  }

  ::put ""
  ::rule
  ::put "$level, database [dict get $slow database]"
  ::rule
  ::put [format "Reference: %.3f ns slow, %.3f ns fast (%d flip-flops); %.3f ns slow with make measure's SPEF" \
    [lindex [dict get $slow reference] 0] [lindex [dict get $fast reference] 0] \
    [lindex [dict get $slow reference] 1] [lindex [dict get $measure reference] 0]]
  ::put "Parasitics: [dict get $slow parasitics], [dict get $fast parasitics]"
  ::put ""
  ::put [format "%-6s %-52s %8s  %8s %8s %8s  %8s %8s %8s  %8s %8s" Offset Sink measure \
    "slow at" offset error "fast at" offset error "hold out" "hold in"]
  foreach pin [lsort -dictionary $pins] {
    set s [dict get $slow sinks $pin]
    set f [dict get $fast sinks $pin]
    if {![dict exists $fast slacks $pin]} {
      ::table_fail "$level: no hold slack of $pin in the fast report"
    }
    ::put [format "%-6s %-52s %8s  %8s %8s %8s  %8s %8s %8s  %8s %8s" [dict get $s label] $pin \
      [dict get $printed $pin] [dict get $s arrival] [dict get $s offset] [dict get $s error] \
      [dict get $f arrival] [dict get $f offset] [dict get $f error] {*}[dict get $fast slacks $pin]]
  }
  foreach {name data} [list slow $slow fast $fast] {
    set values [lmap pin $pins {dict get $data sinks $pin offset}]
    ::put [format "%s: offsets %.3f to %.3f ns, mean %.3f ns" $name \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  }

  # Hold buffers by group, checked against make measure's count and area
  if {![dict exists $fast cells] || ![dict exists $fast holds]} {
    ::table_fail "$level: the fast report has no hold section"
  }
  set cells [dict get $fast cells]
  set buffers [dict get $fast buffers]
  if {[llength $buffers] != [dict get $fast holds]} {
    ::table_fail "$level: [llength $buffers] hold lines, [dict get $fast holds] announced"
  }
  lassign [::measure_hold $measure_dir/$level/area.rpt] measured_share measured_count measured_area measured_cells
  set total_area [tcl::mathop::+ 0.0 {*}[lmap buffer $buffers {lindex $buffer 2}]]
  if {[llength $buffers] != $measured_count || abs($total_area - $measured_area) > 0.05
      || abs($cells - $measured_cells) > 0.05} {
    ::table_fail [format "%s: %d hold buffers of %.1f in %.1f um2 against %d of %.1f in %.1f from make measure" \
      $level [llength $buffers] $total_area $cells $measured_count $measured_area $measured_cells]
  }

  set groups {}
  set banks {}
  foreach buffer $buffers {
    lassign $buffer name master area group side bank
    set key [expr {$side eq "-" ? $group : "$group $side"}]
    dict update groups $key entry {
      dict incr entry count
      dict set entry area [expr {[expr {[dict exists $entry area] ? [dict get $entry area] : 0.0}] + $area}]
    }
    if {$bank ne "-"} {
      foreach pin [split $bank ,] {
        dict incr banks $pin
      }
    }
  }
  ::put ""
  ::put [format "Hold buffers at the fast corner, share of %.1f um2 standard-cell area (budget %.1f %%)" \
    $cells $budget]
  ::put [format "%-24s %6s %10s %8s %10s" Group count "area um2" share "of budget"]
  set order [lsort [dict keys $groups]]
  foreach key [concat [lsearch -all -inline -not -regexp $order {^(input|output|partition|register)$}] \
                 [lsearch -all -inline -regexp $order {^(input|output|partition|register)$}]] {
    set area [dict get $groups $key area]
    set share [expr {100.0 * $area / $cells}]
    ::put [format "%-24s %6d %10.1f %7.3f%% %9.1f%%" $key [dict get $groups $key count] $area $share \
      [expr {100.0 * $share / $budget}]]
  }
  set share [expr {100.0 * $total_area / $cells}]
  ::put [format "%-24s %6d %10.1f %7.3f%% %9.1f%%" total [llength $buffers] $total_area $share \
    [expr {100.0 * $share / $budget}]]
  ::put "make measure: $measured_count cells, $measured_area um2, $measured_share %"
  foreach pin [lsort -dictionary $pins] {
    ::put [format "  %-52s %3d hold buffers" $pin [expr {[dict exists $banks $pin] ? [dict get $banks $pin] : 0}]]
  }
}

set channel [open $output w]
puts $channel [join $out \n]
close $channel
puts [join $out \n]
