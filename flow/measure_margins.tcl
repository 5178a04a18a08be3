# ============================================================================
# measure_margins.tcl : setup margins apart from latch borrowing
# ============================================================================

source $::env(PCA_ROOT)/flow/measure_result.tcl

set level       [::measure_env MEASURE_LEVEL]
set mode        [::measure_env MEASURE_MODE]
set db_file     [::measure_env MEASURE_DB]
set spef_file   [::measure_env MEASURE_SPEF]
set sdc_file    [::measure_env MEASURE_SDC]
set libs        [::measure_env MEASURE_LIBS]
set sram_master [::measure_env MEASURE_SRAM]
set partitions  $::env(MEASURE_PARTITION_MASTER)
set report      [::measure_env MEASURE_REPORT]

set flop_item   "flip-flop setup slack, $level $mode"
set sram_item   "SRAM setup slack, $level $mode"
set borrow_item "latch borrow, $level $mode"
set after_item  "slack after borrowing, $level $mode"
set items [list $flop_item $sram_item $borrow_item $after_item]

# Hardened partitions have setup checks at their own pins
set partition_item "partition pin setup slack, $level $mode"
if {[llength $partitions] > 0} {
  set items [linsert $items 1 $partition_item]
}

# Path reports beside the result lines
set paths_file [file rootname $report].paths
set latch_file [file rootname $report].latches
file delete -force $paths_file $latch_file

proc ::fail_all {reason} {
  foreach item $::items {
    ::measure_missing $item $reason
  }
  ::measure_finish "$::level $::mode margins"
}

foreach file [list $db_file $spef_file $sdc_file {*}$libs] {
  if {![file exists $file]} {
    ::fail_all "no $file"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
read_db $db_file
if {![read_spef $spef_file]} {
  ::fail_all "$spef_file does not read"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A SPEF written from another database leaves nets without parasitics, and
# those would be timed from pin loads alone. A driver without a load has no
# wire, so it is listed as unannotated and passes.
report_parasitic_annotation -report_unannotated > $paths_file
set stream [open $paths_file]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)Found (\d+) partially unannotated} \
    $annotation -> count drivers partial]} {
  ::fail_all "no driver counts in $paths_file"
}
set unannotated $partial
foreach name $drivers {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -of_objects $object]
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {[llength $drivers] != $count} {
  ::fail_all "$count unannotated drivers but [llength $drivers] listed in $paths_file"
}
if {$unannotated > 0} {
  ::fail_all "$unannotated loaded drivers without full parasitics in $spef_file"
}

# ----------------------------------------------------------------------------
# Endpoints by kind
# ----------------------------------------------------------------------------

set sram_pins {}
set flop_pins {}
set partition_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {$master eq $sram_master} {
    lappend sram_pins $pin
  } elseif {$master in $partitions} {
    lappend partition_pins $pin
  } else {
    lappend flop_pins $pin
  }
}

# Every endpoint keeps its own path, so that a recovery check cannot hide a
# setup check in the same path group.
proc ::worst_path {from to roles} {
  set ends [find_timing_paths -path_delay max {*}$from -to $to -group_path_count [llength $to] \
    -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    if {[$end check_role] ni $roles} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc ::report_path {from end} {
  report_checks -path_delay max {*}$from -to [get_property $end endpoint] -format full_clock_expanded \
    -digits 3 >> $::paths_file
}

# ----------------------------------------------------------------------------
# Flip-flop, partition and SRAM endpoints
# ----------------------------------------------------------------------------

proc ::slack_line {item worst} {
  set slack [get_property $worst slack]
  ::measure_line [expr {$slack >= 0.0}] $item [format "%.3f ns" $slack] \
    "at least 0.000 ns, at [get_full_name [get_property $worst endpoint]]"
  ::report_path {} $worst
}

set groups [list $flop_item $flop_pins "flip-flop"]
if {[llength $partitions] > 0} {
  lappend groups $partition_item $partition_pins "partition"
}
foreach {item pins kind} $groups {
  if {[llength $pins] == 0} {
    ::measure_missing $item "no $kind data pin"
    continue
  }
  set worst [::worst_path {} $pins {setup}]
  if {$worst eq ""} {
    ::measure_missing $item "no setup path to [llength $pins] $kind pins"
  } else {
    ::slack_line $item $worst
  }
}

# The SRAM's setup checks hold only while its memory enable is high. Shift
# mode ties that enable low, so no check there is a pass only when every
# macro's enable is a constant 0.
if {[llength $sram_pins] == 0} {
  ::measure_missing $sram_item "no $sram_master data pin"
} elseif {[set worst [::worst_path {} $sram_pins {setup}]] ne ""} {
  ::slack_line $sram_item $worst
} else {
  set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
  set enable [::measure_env MEASURE_SRAM_ENABLE]
  set held 0
  foreach pin [get_pins -quiet -of_objects $srams -filter "lib_pin_name == $enable"] {
    if {[sta::pin_sim_logic_value $pin] eq "0"} {
      incr held
    }
  }
  if {$held > 0 && $held == [llength $srams]} {
    ::measure_line 1 $sram_item "no check" "$enable held at 0 on all $held macros"
  } else {
    ::measure_missing $sram_item "no setup path to [llength $sram_pins] SRAM pins, $enable held at 0 on $held of [llength $srams] macros"
  }
}

# ----------------------------------------------------------------------------
# Latch borrowing
# ----------------------------------------------------------------------------

# The timer reports the borrow of a latch only in the text of its path, so
# every latch D pin gets one path and each path must hold the whole
# borrowing section.
set latch_data [all_registers -level_sensitive -data_pins]
set latch_ends [find_timing_paths -path_delay max -to $latch_data -group_path_count [llength $latch_data] \
  -endpoint_path_count 1]
set latch_pins {}
foreach end $latch_ends {
  if {[$end check_role] eq "latch setup"} {
    set pin [get_property $end endpoint]
    lappend latch_pins $pin
    dict set latch_by_name [get_full_name [get_property $pin instance]] $pin
  }
}
if {[llength $latch_pins] == 0} {
  ::measure_missing $borrow_item "no latch D pin with a setup path"
  ::measure_missing $after_item "no latch D pin with a setup path"
  ::measure_finish "$level $mode margins"
}

report_checks -path_delay max -to $latch_pins -group_path_count [llength $latch_pins] \
  -endpoint_path_count 1 -digits 3 > $latch_file
set stream [open $latch_file]
set text [read $stream]
close $stream

# Borrowing sections, one path a latch
set fields {
  latch  {^Endpoint: (\S+)}
  width  {^\s*(\S+) (?:nominal )?pulse width\s+(-?[0-9.]+)$}
  limit  {^\s*max time borrow\s+(-?[0-9.]+)$}
  borrow {^\s*actual time borrow\s+(-?[0-9.]+)$}
  slack  {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$}
}
set starts [lmap match [regexp -all -inline -line -indices {^Startpoint: } $text] {lindex $match 0}]
lappend starts [string length $text]

set parse_error ""
set latches {}
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set block [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
  if {[string first "Time Borrowing Information" $block] < 0} {
    set parse_error "a path without a borrowing section in $latch_file"
    break
  }
  set record {}
  foreach {name pattern} $fields {
    set match [regexp -inline -line $pattern $block]
    if {[llength $match] == 0} {
      set parse_error "no '$name' line in path [expr {$index + 1}] of $latch_file"
      break
    }
    if {$name eq "width"} {
      dict set record clock [lindex $match 1]
      dict set record width [lindex $match 2]
    } else {
      dict set record $name [lindex $match 1]
    }
  }
  if {$parse_error ne ""} {
    break
  }
  if {![dict exists $latch_by_name [dict get $record latch]]} {
    set parse_error "latch [dict get $record latch] of $latch_file is not a latch endpoint"
    break
  }
  lappend latches $record
}
if {$parse_error eq "" && [llength $latches] != [llength $latch_pins]} {
  set parse_error "[llength $latches] latch paths in $latch_file for [llength $latch_pins] latch D pins"
}
if {$parse_error ne ""} {
  ::measure_missing $borrow_item $parse_error
  ::measure_missing $after_item $parse_error
  ::measure_finish "$level $mode margins"
}

# The borrow is judged against the open phase that the timer allows, its
# pulse width less the latch setup and the clock latency difference. A path
# past that limit shows as negative slack at the latch.
set largest {}
set past_limit 0
set borrowing_pins {}
foreach record $latches {
  dict with record {
    if {$borrow > $limit || $slack < 0.0} {
      incr past_limit
    }
    if {$borrow > 0.0} {
      lappend borrowing_pins [dict get $latch_by_name $latch]
    }
    set share [expr {$width > 0.0 ? $borrow / $width : 0.0}]
  }
  if {$largest eq "" || $share > [dict get $largest share]} {
    set largest [dict merge $record [list share $share]]
  }
}
dict with largest {
  set detail [format "%.3f ns, %.1f%% of the %.3f ns open phase, %s at %s" \
    $limit [expr {100.0 * $share}] $width $clock $latch]
  if {$past_limit > 0} {
    append detail ", $past_limit latches past the limit"
  }
  ::measure_line [expr {$past_limit == 0}] $borrow_item [format "%.3f ns" $borrow] $detail
  report_checks -path_delay max -to [dict get $latch_by_name $latch] -format full_clock_expanded \
    -digits 3 >> $paths_file
}

# ----------------------------------------------------------------------------
# Paths from borrowing latches
# ----------------------------------------------------------------------------

# A path through a borrowing latch starts at its D pin with the borrowed
# time already spent. Latch endpoints are left out, since a latch that
# borrows in turn reads zero slack.
if {[llength $borrowing_pins] == 0} {
  ::measure_line 1 $after_item "none" "no latch borrows"
} else {
  set worst [::worst_path [list -from $borrowing_pins] \
    [concat $flop_pins $partition_pins $sram_pins [all_outputs]] {setup {output setup}}]
  if {$worst eq ""} {
    ::measure_missing $after_item "no setup path from [llength $borrowing_pins] borrowing latches"
  } else {
    set slack [get_property $worst slack]
    ::measure_line [expr {$slack >= 0.0}] $after_item [format "%.3f ns" $slack] \
      "at least 0.000 ns, [llength $borrowing_pins] of [llength $latch_pins] latches borrow, to [get_full_name [get_property $worst endpoint]]"
    ::report_path [list -from $borrowing_pins] $worst
  }
}

::measure_finish "$level $mode margins"
