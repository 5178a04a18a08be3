# ============================================================================
# measure_skew.tcl : scheduled offsets and hold buffers at one corner
# ============================================================================

# Any failure ends the session with exit 1 and leaves no report, so a stale
# figure can never pass for a new one.
proc ::skew_fail {reason} {
  puts "SKEW FAILED $::env(SKEW_LEVEL) $::env(SKEW_CORNER): $reason"
  exit 1
}

proc ::skew_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    ::skew_fail "$name is not set"
  }
  return $::env($name)
}

set level     [::skew_env SKEW_LEVEL]
set corner    [::skew_env SKEW_CORNER]
set db_file   [::skew_env SKEW_DB]
set spef_file [::skew_env SKEW_SPEF]
set sdc_file  [::skew_env SKEW_SDC]
set libs      [::skew_env SKEW_LIBS]
set offsets   [::skew_env SKEW_OFFSETS]
set report    [::skew_env SKEW_REPORT]
file delete -force $report

foreach file [list $db_file $spef_file $sdc_file {*}$libs] {
  if {![file isfile $file]} {
    ::skew_fail "no file $file"
  }
}

set lines {}
proc ::emit {args} {
  lappend ::lines [join $args "  "]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $spef_file]
set head [read $channel 4096]
close $channel
if {![regexp {\*DESIGN\s+"([^"]+)"} $head -> design] || $design ne [$block getName]} {
  ::skew_fail "$spef_file does not describe [$block getName]"
}
read_spef $spef_file

# Every driver must have parasitics, apart from ports and pins whose net
# has no load. read_spef keeps estimates for nets that the file lacks, so a
# short file would otherwise time without complaint.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    if {$kind eq "partially unannotated" && $count > 0} {
      ::skew_fail "$count drivers with part of their parasitics"
    }
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    ::skew_fail "unparsed annotation line: $line"
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
  } else {
    set at [string last / $name]
    set inst_name [string range $name 0 [expr {$at - 1}]]
    set pin_name [string range $name [expr {$at + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      ::skew_fail "unannotated driver $name is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      continue
    }
  }
  lappend missing $name
}
if {[llength $missing] > 0} {
  ::skew_fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

emit level $level
emit corner $corner
emit database $db_file
emit parasitics $spef_file

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# Middle of the early and late rising arrivals, as make measure and the
# port budgets count them
proc ::arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    ::skew_fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# Flip-flop clock pins of core_clk, macros and partitions left out
set flops {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    lappend flops $pin
  }
}
if {[llength $flops] == 0} {
  ::skew_fail "no flip-flop on core_clk"
}
set reference [expr {[tcl::mathop::+ {*}[lmap pin $flops {::arrival $pin}]] / double([llength $flops])}]
emit reference [format %.3f $reference] [llength $flops]

# ----------------------------------------------------------------------------
# Scheduled sinks
# ----------------------------------------------------------------------------

set offset_pins {}
foreach {label pattern plan count} $offsets {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != $count} {
    ::skew_fail "$label: $pattern matches [llength $pins] pins, $count expected"
  }
  foreach pin [lsort -dictionary [lmap pin $pins {get_full_name $pin}]] {
    set at [::arrival [get_pins $pin]]
    set offset [expr {$reference - $at}]
    emit sink $label $pin [format %.3f $at] [format %.3f $offset] $plan \
      [format %+.3f [expr {$offset - $plan}]]
    dict set offset_pins $pin $label
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Only the fast corner gets the hold section. Each buffer is traced back to
# the clock pins and ports that launch through it and on to the pins that
# capture, and it belongs to an offset when one of its SRAM pins is there.
if {$corner eq "fast"} {
  set hold_name  [::skew_env SKEW_HOLD_NAMES]
  set hold_cells [::skew_env SKEW_HOLD_CELLS]

  proc ::instance_of {pin} {
    set at [string last / $pin]
    return [expr {$at < 0 ? "" : [string range $pin 0 [expr {$at - 1}]]}]
  }

  proc ::any_port {pins} {
    foreach pin $pins {
      if {[::instance_of $pin] eq ""} {
        return 1
      }
    }
    return 0
  }

  proc ::any_partition {pins} {
    foreach pin $pins {
      set inst [$::block findInst [::instance_of $pin]]
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
        return 1
      }
    }
    return 0
  }

  set offset_insts {}
  dict for {pin label} $offset_pins {
    dict set offset_insts [::instance_of $pin] $label
  }

  # Standard-cell area as make measure counts it, fill cells left out
  set cell_area 0.0
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_name [$inst getName]]} {
      if {1 ni [lmap pattern $hold_cells {string match $pattern [$master getName]}]} {
        ::skew_fail "[$inst getName] is a [$master getName], not a hold buffer"
      }
      lappend buffers [list [$inst getName] [$master getName] $area]
    }
  }
  if {$cell_area == 0.0} {
    ::skew_fail "no standard cells in $db_file"
  }
  emit cells [format %.1f $cell_area]

  # Worst hold slack of the paths that each scheduled SRAM launches (its
  # outputs) and captures (its inputs, clock left out)
  dict for {pin label} $offset_pins {
    set sram [::instance_of $pin]
    set slacks [dict create output {} input {}]
    foreach sram_pin [get_pins -of_objects [get_cells $sram]] {
      set direction [get_property $sram_pin direction]
      if {[get_full_name $sram_pin] eq $pin || $direction ni {input output}} {
        continue
      }
      set slack [get_property $sram_pin slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict lappend slacks $direction $slack
      }
    }
    foreach direction {output input} {
      if {[llength [dict get $slacks $direction]] == 0} {
        ::skew_fail "no timed $direction pin on $sram"
      }
    }
    emit slack $pin [format %.3f [tcl::mathfunc::min {*}[dict get $slacks output]]] \
      [format %.3f [tcl::mathfunc::min {*}[dict get $slacks input]]]
  }

  foreach buffer [lsort -dictionary -index 0 $buffers] {
    lassign $buffer name master area
    set cell [get_cells $name]
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set starts [lmap pin [get_fanin -to $input -startpoints_only] {get_full_name $pin}]
    set ends   [lmap pin [get_fanout -from $output -endpoints_only] {get_full_name $pin}]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      ::skew_fail "$name has no path through it"
    }

    # The group is the first that fits: an offset's SRAM pins, an input
    # port, an output port, a partition pin, else registers at both ends.
    set group ""
    set side ""
    set banks {}
    foreach pin $starts {
      if {[dict exists $offset_pins $pin]} {
        set group [dict get $offset_pins $pin]
        lappend side launch
        lappend banks $pin
      }
    }
    foreach pin $ends {
      set inst_name [::instance_of $pin]
      if {[dict exists $offset_insts $inst_name]} {
        set group [dict get $offset_insts $inst_name]
        lappend side capture
        lappend banks $inst_name/A_CLK
      }
    }
    if {$group eq ""} {
      if {[::any_port $starts]} {
        set group input
      } elseif {[::any_port $ends]} {
        set group output
      } elseif {[::any_partition [concat $starts $ends]]} {
        set group partition
      } else {
        set group register
      }
    }
    set side  [expr {[llength $side] ? [join [lsort -unique $side] +] : "-"}]
    set banks [expr {[llength $banks] ? [join [lsort -unique $banks] ,] : "-"}]
    emit hold $name $master [format %.4f $area] $group $side $banks \
      [llength $starts] [llength $ends] [lindex $starts 0] [lindex $ends 0]
  }
  emit holds [llength $buffers]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "SKEW $level $corner: [llength [dict keys $offset_pins]] sinks, reference [format %.3f $reference] ns"
