# ============================================================================
# hold_classes.tcl : worst hold path through each top hold cell
# ============================================================================

source $::env(PCA_ROOT)/flow/measure_result.tcl

set view       [::measure_env HOLD_VIEW]
set mode       [::measure_env HOLD_MODE]
set sdc_file   [::measure_env HOLD_SDC]
set fast_libs  [::measure_env HOLD_FAST_LIBS]
set hold_name  [::measure_env HOLD_NAMES]
set hold_cells [::measure_env HOLD_CELLS]
set partition  [::measure_env HOLD_PARTITION]
set sram       [::measure_env HOLD_SRAM]
set table      [::measure_env HOLD_TABLE]
file delete -force $table

# Every input must exist, since a missing one would leave paths unannotated
# or cells without a class.
if {$view eq "top"} {
  set inputs [list [::measure_env HOLD_DB] [::measure_env HOLD_FAST_SPEF] [::measure_env HOLD_SLOW_SPEF] \
    {*}[::measure_env HOLD_SLOW_LIBS]]
} elseif {$view eq "flat"} {
  set inputs [list [::measure_env HOLD_TOP_NETLIST] [::measure_env HOLD_PARTITION_NETLIST] \
    [::measure_env HOLD_TOP_SPEF] [::measure_env HOLD_PARTITION_SPEF]]
} else {
  error "HOLD_VIEW is $view, not top or flat"
}
foreach file [concat $inputs $fast_libs $sdc_file] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# The top is read with the partition's own views, at the fast corner for
# hold and at the slow corner for setup through the same cells. The flat
# design has the fast corner only, with every partition copy annotated.
if {$view eq "top"} {
  define_corners fast slow
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  foreach lib $::env(HOLD_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_db $::env(HOLD_DB)
  read_spef -corner fast $::env(HOLD_FAST_SPEF)
  read_spef -corner slow $::env(HOLD_SLOW_SPEF)
} else {
  foreach lib $fast_libs {
    read_liberty $lib
  }
  read_verilog $::env(HOLD_PARTITION_NETLIST)
  read_verilog $::env(HOLD_TOP_NETLIST)
  if {![link_design -no_black_boxes pca_top]} {
    error "pca_top does not link: a cell is in no Liberty file"
  }
  read_spef $::env(HOLD_TOP_SPEF)
  foreach copy $::env(HOLD_COPIES) {
    read_spef -path $copy $::env(HOLD_PARTITION_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set corner_options [expr {$view eq "top" ? [list -corner fast] : {}}]

# ----------------------------------------------------------------------------
# Cells taken out
# ----------------------------------------------------------------------------

# A listed cell keeps its pins and wires but adds no delay, which times its
# paths as if it were gone while the parasitics still fit the netlist. Its
# input pin still loads the driver, so the data path reads slightly slow.
set dropped {}
if {[info exists ::env(HOLD_DROP)] && $::env(HOLD_DROP) ne ""} {
  set stream [open $::env(HOLD_DROP)]
  set dropped [split [string trim [read $stream]]]
  close $stream
  if {[llength $dropped] == 0} {
    error "$::env(HOLD_DROP) lists no cell"
  }
  foreach name $dropped {
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
      error "$name in $::env(HOLD_DROP) is not a cell of the top"
    }
    set_assigned_delay -cell {*}$corner_options -from [get_pins -of_objects $cell -filter "direction == input"] \
      -to [get_pins -of_objects $cell -filter "direction == output"] 0.0
  }
}

# ----------------------------------------------------------------------------
# Hold cells of the top
# ----------------------------------------------------------------------------

# Only the top's own instances count, not the hold cells inside the
# partition copies of the flat design.
set holds {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $hold_name $name]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {1 ni [lmap pattern $hold_cells {string match $pattern $master}]} {
    error "$name is a $master, not a hold cell"
  }
  lappend holds $name
}
if {[llength $holds] == 0} {
  error "no hold cells in the top"
}

# Standard-cell area as make measure counts it, fill cells left out
set areas [dict create]
if {$view eq "top"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    dict set areas [$inst getName] $area
  }
  set stream [open [file rootname $table].area w]
  puts $stream [format %.4f $cell_area]
  close $stream
}

# ----------------------------------------------------------------------------
# Path kinds
# ----------------------------------------------------------------------------

proc ::pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {$master eq $::partition} {
    return partition
  }
  if {$master eq $::sram} {
    return sram
  }
  return register
}

# In the flat design a partition register is named through its copy
proc ::pin_kind_flat {pin} {
  set kind [::pin_kind $pin]
  if {$kind eq "register" && [regexp {^u_channel[0-9]+/} [get_full_name $pin]]} {
    return partition
  }
  return $kind
}

proc ::clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_full_name $clock]}]
}

# ----------------------------------------------------------------------------
# Worst path through each cell
# ----------------------------------------------------------------------------

# Each row holds the cell's worst hold path and the hold cells on it with
# the delay that each adds, its own cell delay and the wire after it.
set stream [open $table w]
puts $stream [join {cell master area driver hold_slack start start_kind start_clock end end_kind end_clock path_holds setup_slack} ,]
set unconstrained 0
set slacks [dict create]
foreach name $holds {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input  [get_pins -of_objects $cell -filter "direction == input"]

  set area [expr {[dict exists $areas $name] ? [format %.4f [dict get $areas $name]] : "-"}]
  set driver -
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    set other [get_full_name [get_property $pin instance]]
    if {$other in $holds} {
      set driver $other
    }
  }

  set ends [find_timing_paths -path_delay min {*}$corner_options -through $output -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $stream [join [list $name [get_property $cell ref_name] $area $driver - - - - - - - - -] ,]
    incr unconstrained
    dict set slacks $name -
    continue
  }
  set end [lindex [lsort -real -index 1 [lmap path $ends {list $path [get_property $path slack]}]] 0 0]
  dict set slacks $name [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]

  set points [get_property $end points]
  set path_holds {}
  for {set k 0} {$k < [llength $points] - 1} {incr k} {
    set pin [get_property [lindex $points $k] pin]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set owner [get_full_name [get_property $pin instance]]
    if {$owner ni $holds} {
      continue
    }
    # Cell delay from A to X and the wire from X to the next pin
    set after [expr {$k + 2 < [llength $points] ? $k + 2 : $k + 1}]
    set delay [expr {[get_property [lindex $points $after] arrival] - [get_property [lindex $points $k] arrival]}]
    lappend path_holds [format "%s:%.4f" $owner $delay]
  }

  set setup -
  if {$view eq "top"} {
    set setup_ends [find_timing_paths -path_delay max -corner slow -through $output -group_path_count 1]
    if {[llength $setup_ends]} {
      set setup [format %.4f [tcl::mathfunc::min {*}[lmap path $setup_ends {get_property $path slack}]]]
    }
  }

  set kind_proc [expr {$view eq "top" ? "::pin_kind" : "::pin_kind_flat"}]
  puts $stream [join [list $name [get_property $cell ref_name] $area $driver \
    [format %.4f [get_property $end slack]] \
    [get_full_name $start_pin] [$kind_proc $start_pin] [::clock_name [get_property $end startpoint_clock]] \
    [get_full_name $end_pin] [$kind_proc $end_pin] [::clock_name [get_property $end endpoint_clock]] \
    [join $path_holds " "] $setup] ,]
}
close $stream

# ----------------------------------------------------------------------------
# Worst hold paths of the mode
# ----------------------------------------------------------------------------

set paths_file [file rootname $table].paths
set stream [open $paths_file w]
close $stream
foreach clock [all_clocks] {
  report_checks -path_delay min {*}$corner_options -to $clock -group_path_count 3 -digits 3 \
    -fields {fanout cap slew} >> $paths_file
}

# ----------------------------------------------------------------------------
# Worst hold slack by capture clock
# ----------------------------------------------------------------------------

set label [file rootname [file tail $table]]
foreach clock [all_clocks] {
  set ends [find_timing_paths -path_delay min {*}$corner_options -to $clock -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no hold path to [get_full_name $clock]"
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  puts [format "HOLD WORST %-8s %-16s %7.3f ns" [get_full_name $clock] $label $slack]
}

puts "HOLD $label: [llength $holds] hold cells, $unconstrained without a constrained path"

# ----------------------------------------------------------------------------
# Paths through the cells taken out
# ----------------------------------------------------------------------------

# With HOLD_FLOOR set, the worst path through every cell taken out must
# keep the floor. Paths through no hold cell are left to the clock lines
# above, since taking cells out does not change them.
if {[info exists ::env(HOLD_FLOOR)] && $::env(HOLD_FLOOR) ne ""} {
  set failed {}
  set least ""
  foreach name $dropped {
    set slack [dict get $slacks $name]
    if {$slack eq "-"} {
      continue
    }
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
    if {$slack < $::env(HOLD_FLOOR)} {
      lappend failed $name
    }
  }
  set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
  puts [format "HOLD %s %-16s %d cells taken out, worst path through them %s ns, %d under %s ns%s" \
    $verdict $label [llength $dropped] [expr {$least eq "" ? "-" : [format %.3f $least]}] \
    [llength $failed] $::env(HOLD_FLOOR) [expr {[llength $failed] ? ", such as [lindex $failed 0]" : ""}]]
  if {[llength $failed]} {
    exit 1
  }
}
