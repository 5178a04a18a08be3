# ============================================================================
# measure_breakdown.tcl : area by unit and kind, synthesized and placed
# ============================================================================

source $::env(PCA_ROOT)/flow/measure_result.tcl
source $::env(PCA_ROOT)/flow/scan_map.tcl

set level [::measure_env BREAKDOWN_LEVEL]
set step  [::measure_env BREAKDOWN_STEP]
set cells_file [::measure_env BREAKDOWN_CELLS]

proc ::plain_name {name} {
  return [string map {\\ {}} $name]
}

proc ::master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Netlist step: synthesized cells with their Liberty and LEF areas
# ----------------------------------------------------------------------------

# The database of a session cannot be replaced, so the synthesized netlist
# is read in a session of its own and its cells are listed for the layout.
if {$step eq "netlist"} {
  set netlist [::measure_env BREAKDOWN_NETLIST]
  if {![file exists $netlist]} {
    error "no synthesized netlist $netlist"
  }
  foreach lef [::measure_env BREAKDOWN_LEFS] {
    read_lef $lef
  }
  foreach lib [::measure_env BREAKDOWN_LIBS] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set liberty_area {}
  set list [open $cells_file.tmp w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $liberty_area $name]} {
      set cell [get_lib_cells -quiet */$name]
      dict set liberty_area $name [expr {[llength $cell] ? [get_property [lindex $cell 0] area] : "-"}]
    }
    puts $list [format "%s %s %s %s %.6f" [::plain_name [$inst getName]] $name [$master getType] \
      [dict get $liberty_area $name] [::master_area $master]]
  }
  close $list
  file rename -force $cells_file.tmp $cells_file
  puts "BREAKDOWN $level: [llength [$block getInsts]] synthesized cells listed"
  exit 0
}

if {$step ne "layout"} {
  error "BREAKDOWN_STEP is $step, not netlist or layout"
}

# ----------------------------------------------------------------------------
# Layout step: inputs
# ----------------------------------------------------------------------------

set db_file      [::measure_env BREAKDOWN_DB]
set synth_report [::measure_env BREAKDOWN_SYNTH_REPORT]
set outline      [::measure_env BREAKDOWN_OUTLINE]
set area_report  [::measure_env BREAKDOWN_AREA_REPORT]
set table_file   [::measure_env BREAKDOWN_REPORT]
set hold_name    [::measure_env MEASURE_HOLD_NAMES]
set hold_cells   [::measure_env MEASURE_HOLD_CELLS]
set partition_master $::env(BREAKDOWN_PARTITION_MASTER)
file delete -force $table_file

set missing {}
foreach file [list $cells_file $db_file $synth_report $outline $area_report] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  ::measure_missing "area breakdown, $level" "missing [join $missing {, }]"
  ::measure_finish "$level area breakdown"
}

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# Report order, short column title and description of each kind
set kinds {
  flop    flops   "flip-flops, plain area"
  scan    scan    "scan twins, extra area"
  latch   latch   "latches"
  gate    gates   "clock gates"
  logic   logic   "combinational logic"
  rebuilt rebuilt "logic rebuilt by setup repair"
  tree    tree    "clock tree buffers and inverters"
  trunk   trunk   "clock trunks, offsets and balance cells"
  timing  timing  "timing repair buffers"
  design  design  "design repair buffers"
  port    port    "port buffers"
  sram    sram    "SRAM read buffers"
  repeat  repeat  "long-wire repeaters"
  hold    hold    "hold buffers"
  diode   diode   "antenna diodes"
  tie     tie     "tie cells"
  spare   spare   "spare groups, outside the function"
}
set kind_keys [lmap {key title text} $kinds {set key}]

# Cells that the flow inserts, by instance name. The clock trunk names are
# those of the project's own tree scripts at both levels.
set inserted_names {
  tree   {^clkbuf_}
  trunk  {^(offset_buf|offset_head|balance_delay|accum_offset_(leaf|head|trim)|accum_gate_(delay|tap))_|^accum_tap$|^(core|cfg|smp|scan)_clk_(rise|west|root|port_buffer|trunk_center)|^(cfg_top|core_top|core_shift)_delay_}
  timing {^(rebuffer|split)[0-9]+$}
  design {^(fanout|load_slew|max_cap|wire)[0-9]+$}
  port   {^(input|output)[0-9]+$|^(port_buffer|scan_out_buffer)_[0-9]+$}
  sram   {^sram_read_buffer_[0-9]+$}
  repeat {^port_repeater_[0-9]+$}
  rebuilt {^remap[0-9]+$}
}

# Kind by master alone, or "cell" where the name decides
proc ::master_kind {master type} {
  if {$type eq "BLOCK"} {
    return macro
  }
  if {$type eq "CORE_SPACER"} {
    return spacer
  }
  switch -glob -- $master {
    sg13g2_*df*     { return flop }
    sg13g2_dl[hl]*  { return latch }
    sg13g2_*lgcp*   { return gate }
    sg13g2_tie*     { return tie }
    sg13g2_antenna* { return diode }
  }
  return cell
}

set plain_twin {}
dict for {plain twin} $::scan_twin {
  dict set plain_twin $twin $plain
}

# ----------------------------------------------------------------------------
# Synthesized cells
# ----------------------------------------------------------------------------

proc ::unit_of {name} {
  set dot [string first . $name]
  return [expr {$dot < 0 ? "(top)" : [string range $name 0 [expr {$dot - 1}]]}]
}

proc ::add {table keys value} {
  upvar 1 $table data
  if {[dict exists $data {*}$keys]} {
    set value [expr {[dict get $data {*}$keys] + $value}]
  }
  dict set data {*}$keys $value
}

set synth {}
set synth_liberty {}
set synth_counts {}
set synth_names {}
set macro_names {}
set scan_estimate 0.0
set list [open $cells_file]
while {[gets $list line] >= 0} {
  lassign $line name master type liberty_area lef_area
  set kind [::master_kind $master $type]
  if {$kind eq "macro"} {
    dict set macro_names $name 1
    continue
  }
  if {$kind ni {flop latch gate tie}} {
    set kind logic
  }
  if {$liberty_area eq "-"} {
    error "synthesized cell $name ($master) has no Liberty area"
  }
  dict set synth_names $name 1
  set unit [::unit_of $name]
  ::add synth [list $unit $kind] $lef_area
  ::add synth_liberty [list $unit] $liberty_area
  set count_kind [dict get {flop flops latch latches gate gates logic logic tie logic} $kind]
  ::add synth_counts [list $unit $count_kind] 1
  if {$kind eq "flop" && [dict exists $::scan_twin $master]} {
    set twin [[ord::get_db] findMaster [dict get $::scan_twin $master]]
    set scan_estimate [expr {$scan_estimate + [::master_area $twin] - $lef_area}]
  }
}
close $list
if {[dict size $synth_names] == 0} {
  error "no synthesized cells in $cells_file"
}

# ----------------------------------------------------------------------------
# Placed cells by kind
# ----------------------------------------------------------------------------

# Fillers and decaps are spacers and stay out, as in the flow's own area.
# A flip-flop counts with its plain twin's area, and the rest of the scan
# twin counts as scan.
set placed_kind {}
set unknown {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set kind [::master_kind $master_name [$master getType]]
  if {$kind eq "macro"} {
    if {$master_name eq $partition_master} {
      lappend partitions $inst
    }
    continue
  }
  if {$kind eq "spacer"} {
    continue
  }
  set name [::plain_name [$inst getName]]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[dict exists $synth_names $name]} {
    if {$kind eq "cell"} {
      set kind logic
    }
  } elseif {$kind in {flop latch gate}} {
    lappend unknown "$name ($master_name, a [dict get {flop flip-flop latch latch gate {clock gate}} $kind] that synthesis did not make)"
    continue
  } elseif {$kind eq "cell"} {
    if {[regexp $hold_name $name]} {
      set kind hold
      if {1 ni [lmap pattern $hold_cells {string match $pattern $master_name}]} {
        lappend unknown "$name ($master_name, named as a hold buffer)"
        continue
      }
    } else {
      dict for {key pattern} $inserted_names {
        if {[regexp $pattern $name]} {
          set kind $key
          break
        }
      }
    }
    if {$kind eq "cell"} {
      lappend unknown "$name ($master_name)"
      continue
    }
  }
  dict set placed_kind $inst $kind
}

if {[llength $unknown]} {
  set patterns {}
  foreach entry $unknown {
    ::add patterns [list [regsub -all {[0-9]+} [lindex $entry 0] N]] 1
  }
  foreach {pattern count} $patterns {
    puts "BREAKDOWN unclassified: $count x $pattern"
  }
  puts "BREAKDOWN unclassified cells: [join [lrange $unknown 0 4] {; }]"
  ::measure_missing "cell kinds, $level" "[llength $unknown] placed cells of no known kind"
  ::measure_finish "$level area breakdown"
}

# ----------------------------------------------------------------------------
# Owner of each inserted cell
# ----------------------------------------------------------------------------

# An inserted cell is charged to the synthesized cell that drives it, found
# back through other inserted cells. Clock, hold and tie cells are charged
# to the cells that they serve, found forward. Where one way gives no
# single unit the other way decides, except for clock cells, and the
# level's own cells take the rest. Ports, partition pins and cells of the
# level itself own nothing.
set ::owner_names [dict merge $synth_names $macro_names]
set ::placed_kind $placed_kind
set ::owners {}
set ::forward {}
set ::partition_master $partition_master

# SRAMs own the cells on their pins, while partitions own none.
proc ::synthesized {inst} {
  if {[[$inst getMaster] getName] eq $::partition_master} {
    return 0
  }
  return [dict exists $::owner_names [::plain_name [$inst getName]]]
}

# Synthesized cells reached from an inserted cell's outputs
proc ::loads_of {inst} {
  if {[dict exists $::forward $inst]} {
    return [dict get $::forward $inst]
  }
  dict set ::forward $inst {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[::synthesized $other]} {
        lappend found [::plain_name [$other getName]]
      } elseif {[dict exists $::placed_kind $other]} {
        lappend found {*}[::loads_of $other]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::forward $inst $found
  return $found
}

# Synthesized cells that drive an inserted cell's inputs
proc ::drivers_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set other [$driver getInst]
      if {[::synthesized $other]} {
        lappend found [::plain_name [$other getName]]
      } elseif {[dict exists $::placed_kind $other]} {
        set owner [::owner $other]
        if {$owner ne ""} {
          lappend found $owner
        }
      }
    }
  }
  return [lsort -unique $found]
}

# One representative synthesized cell of a single unit, or none
proc ::single_unit {names} {
  set units [lsort -unique [lmap name $names {::unit_of $name}]]
  if {[llength $units] == 1 && $units ne "(top)"} {
    return [lindex $names 0]
  }
  return ""
}

proc ::owner {inst} {
  if {[dict exists $::owners $inst]} {
    set owner [dict get $::owners $inst]
    if {$owner eq "?"} {
      error "inserted cells of [$inst getName] form a loop"
    }
    return $owner
  }
  dict set ::owners $inst ?
  set kind [dict get $::placed_kind $inst]
  if {$kind in {tree trunk}} {
    set owner [::single_unit [::loads_of $inst]]
  } elseif {$kind in {hold tie}} {
    set owner [::single_unit [::loads_of $inst]]
    if {$owner eq ""} {
      set owner [::single_unit [::drivers_of $inst]]
    }
  } else {
    set drivers [::drivers_of $inst]
    set owner [::single_unit $drivers]
    if {$owner eq ""} {
      set loads [::loads_of $inst]
      set owner [::single_unit $loads]
      if {$owner eq "" && [llength $drivers] > 1} {
        set driver_units [lmap name $drivers {::unit_of $name}]
        set shared {}
        foreach name $loads {
          if {[::unit_of $name] in $driver_units} {
            lappend shared $name
          }
        }
        set owner [::single_unit $shared]
      }
    }
  }
  dict set ::owners $inst $owner
  return $owner
}

# ----------------------------------------------------------------------------
# Placed cells by unit
# ----------------------------------------------------------------------------

# At the top, the sample band runs from the core's west edge to the
# partitions' west edge over the full core height.
set band_east ""
if {$partition_master ne ""} {
  if {[llength $partitions] == 0} {
    error "no $partition_master instance in $db_file"
  }
  set band_east [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
  set band_width [expr {double($band_east - [[$block getCoreArea] xMin]) / $dbu}]
  if {$band_width <= 0.0} {
    error "the partitions start at the core's west edge, so there is no sample band"
  }
}

# Fixed groups, given as pairs of label and instance-name prefix, where [*]
# stands for any index and * for any part of one name. The first prefix
# that matches decides.
set fixed_groups {}
foreach {label prefix} [::measure_env BREAKDOWN_FIXED] {
  set pattern [regsub -all {[\[\].*+?^$(){}|\\]} $prefix {\\&}]
  set pattern [string map [list {\[\*\]} {\[[0-9]+\]} {\*} {[^.]*}] $pattern]
  lappend fixed_groups $label ^$pattern
}
set ::fixed_groups $fixed_groups

proc ::group_of {name} {
  foreach {label pattern} $::fixed_groups {
    if {[regexp $pattern $name]} {
      return $label
    }
  }
  return ""
}

set placed {}
set placed_counts {}
set band {}
set fixed {}
set synth_fixed {}
set total 0.0
set hold_total 0.0
set hold_count 0
dict for {inst kind} $placed_kind {
  set master [$inst getMaster]
  set area [::master_area $master]
  set name [::plain_name [$inst getName]]
  if {$kind eq "spare"} {
    set owner "(spare)"
  } elseif {[dict exists $synth_names $name]} {
    set owner $name
  } else {
    set owner [::owner $inst]
  }
  set unit [::unit_of $owner]
  set group [::group_of $owner]
  set total [expr {$total + $area}]
  if {$kind eq "hold"} {
    set hold_total [expr {$hold_total + $area}]
    incr hold_count
  }
  set parts [list $kind $area]
  if {$kind eq "flop" && [dict exists $plain_twin [$master getName]]} {
    set plain [::master_area [[ord::get_db] findMaster [dict get $plain_twin [$master getName]]]]
    set parts [list flop $plain scan [expr {$area - $plain}]]
  }
  foreach {part value} $parts {
    ::add placed [list $unit $part] $value
    if {$group ne ""} {
      ::add fixed [list $group $part] $value
    }
    if {$band_east ne "" && [[$inst getBBox] xMax] <= $band_east} {
      ::add band [list $part] $value
    }
  }
  ::add placed_counts [list $kind] 1
}

set list [open $cells_file]
while {[gets $list line] >= 0} {
  lassign $line name master type liberty_area lef_area
  set kind [::master_kind $master $type]
  if {$kind eq "macro"} {
    continue
  }
  set group [::group_of $name]
  if {$group ne ""} {
    ::add synth_fixed [list $group] $lef_area
  }
}
close $list

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc ::sum {table keys} {
  if {[dict exists $table {*}$keys]} {
    return [dict get $table {*}$keys]
  }
  return 0.0
}

proc ::row_total {row} {
  set value 0.0
  foreach key $::kind_keys {
    set value [expr {$value + [::sum $row [list $key]]}]
  }
  return $value
}
set ::kind_keys $kind_keys

set units [lsort -unique [concat [dict keys $synth] [dict keys $placed]]]
set lines {}

lappend lines "Area of $level by kind (um2)" ""
set header [format "%-42s %12s %12s %9s %12s" kind synthesized placed cells change]
if {$band_east ne ""} {
  append header [format " %12s" "sample band"]
}
lappend lines $header
set synth_total 0.0
set placed_total 0.0
set band_total 0.0
foreach {key title text} $kinds {
  set synth_area 0.0
  set placed_area 0.0
  foreach unit $units {
    set synth_area  [expr {$synth_area + [::sum $synth [list $unit $key]]}]
    set placed_area [expr {$placed_area + [::sum $placed [list $unit $key]]}]
  }
  set synth_total  [expr {$synth_total + $synth_area}]
  set placed_total [expr {$placed_total + $placed_area}]
  set count [expr {$key eq "scan" ? "" : int([::sum $placed_counts [list $key]])}]
  set line [format "%-42s %12.1f %12.1f %9s %+12.1f" $text $synth_area $placed_area $count \
    [expr {$placed_area - $synth_area}]]
  if {$band_east ne ""} {
    set band_area [::sum $band [list $key]]
    set band_total [expr {$band_total + $band_area}]
    append line [format " %12.1f" $band_area]
  }
  lappend lines $line
}
set line [format "%-42s %12.1f %12.1f %9d %+12.1f" total $synth_total $placed_total \
  [dict size $placed_kind] [expr {$placed_total - $synth_total}]]
if {$band_east ne ""} {
  append line [format " %12.1f" $band_total]
}
lappend lines $line ""
if {$band_east ne ""} {
  lappend lines [format "Sample band: %.2f um wide, west of x = %.2f um" $band_width [expr {double($band_east) / $dbu}]] ""
}

# Unit by kind, synthesized and placed
foreach {table title} [list $synth synthesized $placed placed] {
  lappend lines "Area of $level by unit and kind, $title (um2)" ""
  set header [format "%-20s" unit]
  foreach {key short text} $kinds {
    append header [format " %9s" $short]
  }
  lappend lines [append header [format " %10s" total]]
  foreach unit $units {
    set row [expr {[dict exists $table $unit] ? [dict get $table $unit] : {}}]
    set line [format "%-20s" $unit]
    foreach key $kind_keys {
      append line [format " %9.1f" [::sum $row [list $key]]]
    }
    lappend lines [append line [format " %10.1f" [::row_total $row]]]
  }
  lappend lines ""
}

# Fixed part and what is left
lappend lines "Fixed part of $level (um2)" ""
lappend lines [format "%-24s %12s %12s %12s %12s" group synthesized placed latches other]
set fixed_synth 0.0
set fixed_placed 0.0
set labels {}
foreach {label prefix} $fixed_groups {
  if {$label ni $labels} {
    lappend labels $label
  }
}
foreach label $labels {
  set row [expr {[dict exists $fixed $label] ? [dict get $fixed $label] : {}}]
  set area [::row_total $row]
  set latches [::sum $row latch]
  set fixed_synth  [expr {$fixed_synth + [::sum $synth_fixed [list $label]]}]
  set fixed_placed [expr {$fixed_placed + $area}]
  lappend lines [format "%-24s %12.1f %12.1f %12.1f %12.1f" $label [::sum $synth_fixed [list $label]] \
    $area $latches [expr {$area - $latches}]]
}
lappend lines [format "%-24s %12.1f %12.1f" total $fixed_synth $fixed_placed] ""

set budget [::measure_env BREAKDOWN_BUDGET]
set weight [::measure_env BREAKDOWN_WEIGHT]
set rest   [expr {$placed_total - $fixed_placed}]
set left   [expr {$budget - $fixed_placed}]
lappend lines \
  [format "%-50s %12.1f um2" "placed standard cells" $placed_total] \
  [format "%-50s %12.1f um2" "fixed part" $fixed_placed] \
  [format "%-50s %12.1f um2" "rest, open to the attempts" $rest] \
  [format "%-50s %12.1f um2" "budget at 7.0 mm2" $budget] \
  [format "%-50s %12.1f um2" "left for the rest at that budget" $left] \
  [format "%-50s %12.1f um2" "cut needed from the rest" [expr {$rest - $left}]] \
  [format "%-50s %12.2f" "die area per um2 saved here" $weight] \
  [format "%-50s %12.4f mm2" "die area if the rest fell by 10 %" [expr {0.1 * $rest * $weight / 1e6}]]

set report [open $table_file w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts "BREAKDOWN $line"
}

# ----------------------------------------------------------------------------
# Reconciliation with the flow's own figures
# ----------------------------------------------------------------------------

# The flow's figures are printed to 0.1 um2, and a sum of rows can differ by
# half of that for each row.
proc ::report_value {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no line matching {$pattern} in $file"
  }
  return $value
}

proc ::close_to {a b rows} {
  return [expr {abs($a - $b) <= 0.05 * $rows + 1e-6}]
}

# Synthesis report, by unit and in total. Its areas are Liberty areas, and
# tie cells count with the logic.
set handle [open $synth_report]
gets $handle
set rows {}
while {[gets $handle line] >= 0} {
  if {[llength $line] == 7} {
    lappend rows $line
  }
}
close $handle
set total_row [lindex $rows end]
if {[lindex $total_row 0] ne $level} {
  ::measure_missing "synthesis report, $level" "no total row in $synth_report"
} else {
  set mismatched {}
  foreach row [lrange $rows 0 end-1] {
    lassign $row unit flops latches gates logic macros area
    set mine [::sum $synth_liberty [list $unit]]
    set counts [lmap key {flops latches gates logic} {expr {int([::sum $synth_counts [list $unit $key]])}}]
    if {![::close_to $mine $area 1] || $counts ne [list $flops $latches $gates $logic]} {
      lappend mismatched "$unit ([format %.1f $mine] against $area, counts $counts)"
    }
  }
  set listed [lmap row [lrange $rows 0 end-1] {lindex $row 0}]
  foreach unit [dict keys $synth_liberty] {
    if {$unit ni $listed} {
      lappend mismatched "$unit (not in the report)"
    }
  }
  set mine [tcl::mathop::+ 0.0 {*}[dict values $synth_liberty]]
  ::measure_line [expr {[::close_to $mine [lindex $total_row end] [llength $rows]] && ![llength $mismatched]}] \
    "synthesized Liberty area, $level" [format "%.1f um2" $mine] \
    [format "%s um2 and every unit row of synth_cells.rpt%s" [lindex $total_row end] \
      [expr {[llength $mismatched] ? ", differs in [join $mismatched {, }]" : ""}]]
}

# Outline report, from the same netlist with LEF areas
set outline_cells [::report_value $outline {^synthesized standard cells\s+([0-9.]+) um2}]
set outline_scan  [::report_value $outline {^scan twins\s+([0-9.]+) um2}]
::measure_line [::close_to $synth_total $outline_cells 1] "synthesized LEF area, $level" \
  [format "%.1f um2" $synth_total] "$outline_cells um2 in outline.rpt"
::measure_line [::close_to $scan_estimate $outline_scan 1] "scan twins at synthesis, $level" \
  [format "%.1f um2" $scan_estimate] "$outline_scan um2 in outline.rpt"

# Measured placed area and hold buffers of the same database
set area_line [::report_value $area_report {^\S+\s+hold buffer area.*\((.*)\)\s*$}]
if {![regexp {^([0-9]+) cells, ([0-9.]+) of ([0-9.]+) um2$} $area_line -> flow_holds flow_hold_area flow_cells]} {
  error "unreadable hold line in $area_report: $area_line"
}
::measure_line [::close_to $placed_total $flow_cells 1] "placed standard-cell area, $level" \
  [format "%.1f um2" $placed_total] "$flow_cells um2 in the area measurement"
::measure_line [expr {[::close_to $hold_total $flow_hold_area 1] && $hold_count == $flow_holds}] \
  "hold buffers, $level" [format "%.1f um2" $hold_total] "$flow_hold_area um2 in $flow_holds cells"

# The tables add up by unit and by kind
set by_unit [tcl::mathop::+ 0.0 {*}[lmap unit [dict keys $placed] {::row_total [dict get $placed $unit]}]]
::measure_line [::close_to $by_unit $placed_total 1] "units add up to the kinds, $level" \
  [format "%.1f um2" $by_unit] [format "%.1f um2" $placed_total]

::measure_finish "$level area breakdown"
