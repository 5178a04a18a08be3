# ============================================================================
# hold_summary.tcl : hold chains, classes and surplus of the top
# ============================================================================

array set option {--run unnamed --floor 0.011 --guard 0.0 --views {top flat} --modes {func shift} --name hold_classes}
array set option $argv
if {![info exists option(--dir)]} {
  error "usage: hold_summary.tcl --dir FOLDER \[--run NAME --floor NS --guard NS --views LIST --modes LIST --name BASE\]"
}
set folder $option(--dir)
set floor  $option(--floor)
set guard  $option(--guard)
set modes  $option(--modes)
set views  $option(--views)
if {[lindex $views 0] ne "top"} {
  error "the first view must be top, which names the partition pins"
}

# ----------------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------------

# A missing table, or a cell that one session lists and another does not,
# stops the summary.
proc ::read_table {file} {
  if {![file exists $file]} {
    error "no $file"
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set header [split [lindex $lines 0] ,]
  set rows [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} {
      error "$file: unparsed line $line"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    dict set rows [dict get $row cell] $row
  }
  if {[dict size $rows] == 0} {
    error "$file holds no cells"
  }
  return $rows
}

set tables [dict create]
foreach view $views {
  foreach mode $modes {
    dict set tables $view.$mode [::read_table [file join $folder $view.$mode.csv]]
  }
}
set cells [dict get $tables top.[lindex $modes 0]]
foreach key [dict keys $tables] {
  if {[lsort [dict keys [dict get $tables $key]]] ne [lsort [dict keys $cells]]} {
    error "$key lists other cells than top.[lindex $modes 0]"
  }
}

set area_file [file join $folder top.[lindex $modes 0].area]
if {![file exists $area_file]} {
  error "no $area_file"
}
set stream [open $area_file]
set cell_area [string trim [read $stream]]
close $stream

proc ::field {view mode cell key} {
  return [dict get $::tables $view.$mode $cell $key]
}

# Slack through a cell in one view and mode, empty where no path is timed
proc ::slack {view mode cell} {
  set value [::field $view $mode $cell hold_slack]
  return [expr {$value eq "-" ? "" : $value}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A hold cell driven by another belongs to that cell's chain. Each chain is
# a tree under one root, and every path through any of its cells passes the
# root, so the root's worst path is the chain's.
proc ::root_of {cell} {
  set seen {}
  while {[set driver [dict get $::cells $cell driver]] ne "-"} {
    if {$driver in $seen} {
      error "hold cells $seen drive one another in a loop"
    }
    lappend seen $cell
    set cell $driver
  }
  return $cell
}

set chains [dict create]
dict for {cell row} $cells {
  dict lappend chains [::root_of $cell] $cell
}

proc ::ancestors {cell} {
  set list {}
  while {[set cell [dict get $::cells $cell driver]] ne "-"} {
    lappend list $cell
  }
  return $list
}

# ----------------------------------------------------------------------------
# Path kinds and groups
# ----------------------------------------------------------------------------

proc ::bus {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {^ch[0-3]_} $name {ch*_} name
  return $name
}

# Registers are named by their unit, the top's own port registers by their
# bus and the spare flip-flops as one group.
proc ::place {pin kind} {
  switch $kind {
    port      { return [::bus $pin] }
    partition { return "u_channel*/[::bus [lindex [split $pin /] end]]" }
    sram      { return "[lindex [split $pin .] 0] SRAM" }
  }
  set name [lindex [split $pin /] 0]
  if {[string match spare_* $name]} {
    return spares
  }
  if {[string first . $name] < 0} {
    regsub {\$.*$} $name {} name
    return [::bus $name]
  }
  return [lindex [split $name .] 0]
}

# Families join classes that have one cause and one fix
proc ::family {start_kind end_kind group type crossing} {
  if {$type eq "scan"} {
    return [expr {$start_kind eq "register" && $end_kind eq "register" ? "scan data between top registers" : "scan chain ports"}]
  }
  if {$crossing eq "crossing"} {
    return "cfg_clk and core_clk crossings"
  }
  switch -glob -- $group {
    axi_*     { return [expr {$start_kind eq "port" ? "AXI inputs" : "AXI outputs"}] }
    res_*     { return [expr {$start_kind eq "port" ? "res_ready input" : "result stream outputs"}] }
    ch*_smp_* { return "sample inputs to partitions" }
    *_rst_n   { return "reset inputs" }
  }
  if {$start_kind eq "partition"} {
    return "partition outputs to top registers"
  }
  if {$end_kind eq "partition"} {
    return "top registers to partition inputs"
  }
  if {$start_kind eq "sram" || $end_kind eq "sram"} {
    return "SRAM pins"
  }
  return "functional paths between top registers"
}

proc ::kind_label {kind side} {
  switch $kind {
    port      { return [expr {$side eq "start" ? "input port" : "output port"}] }
    partition { return [expr {$side eq "start" ? "partition output" : "partition input"}] }
    sram      { return SRAM }
    default   { return register }
  }
}

proc ::scan_path {start end} {
  foreach pin [list $start $end] {
    if {[regexp {(^|/)scan_(in|out|en)(\[|$)} $pin] || [regexp {/(SCD|SCE)$} $pin]} {
      return 1
    }
  }
  return 0
}

# Delay that the chain's own cells add to one path
proc ::chain_delay {path_holds members} {
  set total 0.0
  foreach item $path_holds {
    lassign [split $item :] cell delay
    if {$cell in $members} {
      set total [expr {$total + $delay}]
    }
  }
  return $total
}

proc ::own_delay {path_holds cell} {
  foreach item $path_holds {
    lassign [split $item :] name delay
    if {$name eq $cell} {
      return $delay
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Each chain
# ----------------------------------------------------------------------------

# The binding path is the worst of the root's paths over both views and both
# modes. A mode needs the chain when its path, less the chain's delay, would
# fall below the floor.
set rows {}
dict for {root members} $chains {
  set area 0.0
  foreach cell $members {
    set area [expr {$area + [dict get $cells $cell area]}]
  }

  set worst ""
  foreach view $views {
    foreach mode $modes {
      set slack [::slack $view $mode $root]
      if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack $view $mode]
      }
    }
  }

  # Kinds come from the top's own path, which names the partition pins
  if {$worst eq ""} {
    set mode -
  } else {
    set mode [lindex $worst 2]
    if {[::slack top $mode $root] eq ""} {
      set mode [lindex [lmap other $modes {expr {[::slack top $other $root] ne "" ? $other : [continue]}}] 0]
    }
  }
  if {$mode eq "" || $mode eq "-"} {
    lappend rows [dict create root $root cells [llength $members] area $area class "no timed path" \
      needs none start - end - start_clock - end_clock - crossing - type - slacks {} delay 0.0 \
      setup - family "no timed path" members $members worst -]
    continue
  }

  set start [::field top $mode $root start]
  set end   [::field top $mode $root end]
  set start_kind [::field top $mode $root start_kind]
  set end_kind   [::field top $mode $root end_kind]
  set start_clock [::field top $mode $root start_clock]
  set end_clock   [::field top $mode $root end_clock]
  set delay [::chain_delay [::field top $mode $root path_holds] $members]

  set needs {}
  set slacks {}
  foreach view $views {
    foreach other $modes {
      set slack [::slack $view $other $root]
      lappend slacks $view.$other [expr {$slack eq "" ? "-" : $slack}]
      if {$slack eq ""} {
        continue
      }
      set other_delay [::chain_delay [::field $view $other $root path_holds] $members]
      if {$slack - $other_delay < $floor && $other ni $needs} {
        lappend needs $other
      }
    }
  }
  set needs [expr {[llength $needs] ? [join [lsort $needs] +] : "none"}]

  if {[::scan_path $start $end]} {
    set type scan
  } elseif {$mode eq "shift"} {
    set type shift
  } else {
    set type functional
  }
  set crossing [expr {$start_clock ne $end_clock ? "crossing" : "-"}]

  if {$start_kind eq "port"} {
    set group [::place $start port]
  } elseif {$end_kind eq "port"} {
    set group [::place $end port]
  } elseif {$end_kind eq "partition"} {
    set group [::place $end partition]
  } elseif {$start_kind eq "partition"} {
    set group [::place $start partition]
  } else {
    set group "[::place $start $start_kind] to [::place $end $end_kind]"
  }
  set class [format "%s to %s, %s" [::kind_label $start_kind start] [::kind_label $end_kind end] $group]

  lappend rows [dict create root $root cells [llength $members] area $area class $class needs $needs \
    start $start end $end start_clock $start_clock end_clock $end_clock crossing $crossing type $type \
    slacks $slacks delay $delay setup [::field top $mode $root setup_slack] \
    family [::family $start_kind $end_kind $group $type $crossing] members $members worst [lindex $worst 0]]
}

# ----------------------------------------------------------------------------
# Surplus cells
# ----------------------------------------------------------------------------

# Each cell has the room of its worst path over the floor, in every view and
# mode. Cells are taken out in order of area per unit of delay, each only
# while it and every cell that shares a traced path with it, or sits above
# or below it in its chain, keeps room for its delay. The delay of a cell
# is its own plus the wire after it. Each path keeps a guard over the floor,
# because that delay leaves out the slew that the cell hands on.
set room  [dict create]
set own   [dict create]
set peers [dict create]
dict for {cell row} $cells {
  set least ""
  set path {}
  foreach view $views {
    foreach mode $modes {
      set slack [::slack $view $mode $cell]
      if {$slack ne "" && ($least eq "" || $slack < $least)} {
        set least $slack
        set path [::field $view $mode $cell path_holds]
      }
    }
  }
  dict set room $cell [expr {$least eq "" ? 1e9 : $least - $floor - $guard}]
  set delay [expr {$least eq "" ? 0.0 : [::own_delay $path $cell]}]
  dict set own $cell [expr {$delay eq "" ? 0.0 : $delay}]
  dict set peers $cell [list $cell {*}[::ancestors $cell]]
}
dict for {cell row} $cells {
  foreach above [::ancestors $cell] {
    dict lappend peers $above $cell
  }
}
foreach key [dict keys $tables] {
  dict for {cell row} [dict get $tables $key] {
    set names [lmap item [dict get $row path_holds] {lindex [split $item :] 0}]
    if {[llength $names] < 2} {
      continue
    }
    foreach name $names {
      dict set peers $name [lsort -unique [concat [dict get $peers $name] $names]]
    }
  }
}

set order [lsort -real -decreasing -index 1 [lmap cell [dict keys $cells] {
  set delay [dict get $own $cell]
  list $cell [expr {$delay > 0.0 ? [dict get $cells $cell area] / $delay : 1e9}]
}]]
set dropped {}
foreach item $order {
  set cell [lindex $item 0]
  set delay [dict get $own $cell]
  set touched [dict get $peers $cell]
  if {[tcl::mathfunc::min {*}[lmap other $touched {dict get $room $other}]] < $delay} {
    continue
  }
  foreach other $touched {
    dict set room $other [expr {[dict get $room $other] - $delay}]
  }
  lappend dropped $cell
}

set stream [open [file join $folder $option(--name).surplus] w]
puts $stream [join [lsort -dictionary $dropped] \n]
close $stream

set rows [lmap row $rows {
  set drop_cells 0
  set drop_area 0.0
  foreach cell [dict get $row members] {
    if {$cell in $dropped} {
      incr drop_cells
      set drop_area [expr {$drop_area + [dict get $cells $cell area]}]
    }
  }
  dict set row drop_cells $drop_cells
  dict set row drop_area $drop_area
  set row
}]

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

set chain_file [file join $folder $option(--name).csv]
set stream [open $chain_file w]
set slack_keys {}
foreach view $views {
  foreach mode $modes {
    lappend slack_keys $view.$mode
  }
}
puts $stream [join [list run root cells area family class type needs start start_clock end end_clock crossing \
  {*}[lmap key $slack_keys {string cat hold_ $key}] chain_delay setup_slow drop_cells drop_area] ,]
foreach row [lsort -dictionary -index 1 [lmap row $rows {list $row [dict get $row root]}]] {
  set row [lindex $row 0]
  set slack_values [lmap key $slack_keys {
    expr {[dict exists [dict get $row slacks] $key] ? [dict get [dict get $row slacks] $key] : "-"}
  }]
  puts $stream [join [list $option(--run) [dict get $row root] [dict get $row cells] \
    [format %.2f [dict get $row area]] [dict get $row family] "\"[dict get $row class]\"" [dict get $row type] [dict get $row needs] \
    [dict get $row start] [dict get $row start_clock] [dict get $row end] [dict get $row end_clock] \
    [dict get $row crossing] {*}$slack_values [format %.4f [dict get $row delay]] [dict get $row setup] \
    [dict get $row drop_cells] [format %.2f [dict get $row drop_area]]] ,]
}
close $stream

# ----------------------------------------------------------------------------
# Families and classes
# ----------------------------------------------------------------------------

proc ::tally {rows key_fields} {
  set groups [dict create]
  foreach row $rows {
    set key [lmap field $key_fields {dict get $row $field}]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create chains 0 cells 0 area 0.0 drop_cells 0 drop_area 0.0 worst -]
    }
    set group [dict get $groups $key]
    dict incr group chains
    foreach field {cells area drop_cells drop_area} {
      dict set group $field [expr {[dict get $group $field] + [dict get $row $field]}]
    }
    set worst [dict get $row worst]
    if {$worst ne "-" && ([dict get $group worst] eq "-" || $worst < [dict get $group worst])} {
      dict set group worst $worst
    }
    dict set groups $key $group
  }
  return $groups
}

proc ::table {stream groups headings widths} {
  set format "[join [lmap width $widths {string cat %- $width s}] { }] %6s %6s %9s %6s %7s %6s %9s"
  puts $stream [format $format {*}$headings Chains Cells um2 % Worst Drop "Drop um2"]
  set totals [dict create chains 0 cells 0 area 0.0 drop_cells 0 drop_area 0.0]
  foreach key [lsort [dict keys $groups]] {
    set group [dict get $groups $key]
    set worst [expr {[dict get $group worst] eq "-" ? "-" : [format %.3f [dict get $group worst]]}]
    puts $stream [format $format {*}$key [dict get $group chains] [dict get $group cells] \
      [format %.1f [dict get $group area]] [format %.3f [expr {100.0 * [dict get $group area] / $::cell_area}]] \
      $worst [dict get $group drop_cells] [format %.1f [dict get $group drop_area]]]
    foreach field {chains cells area drop_cells drop_area} {
      dict set totals $field [expr {[dict get $totals $field] + [dict get $group $field]}]
    }
  }
  puts $stream [format $format Total {*}[lrepeat [expr {[llength $widths] - 1}] -] [dict get $totals chains] \
    [dict get $totals cells] [format %.1f [dict get $totals area]] \
    [format %.3f [expr {100.0 * [dict get $totals area] / $::cell_area}]] - \
    [dict get $totals drop_cells] [format %.1f [dict get $totals drop_area]]]
  return $totals
}

set report [file join $folder $option(--name).rpt]
set stream [open $report w]
puts $stream [format "Hold cells of pca_top by repaired path, run %s, floor %.3f ns, guard %.3f ns, views %s" \
  $option(--run) $floor $guard [join $views ", "]]
puts $stream ""
set totals [::table $stream [::tally $rows {family}] {Family} {40}]
puts $stream ""
::table $stream [::tally $rows {class start_clock end_clock type needs}] {Class Start End Type Needs} {62 9 9 10 11}
puts $stream ""
set left [expr {[dict get $totals area] - [dict get $totals drop_area]}]
puts $stream [format "Standard-cell area %.1f um2. Hold cells %.1f um2 (%.3f %%), after the surplus %.1f um2 (%.3f %%)." \
  $cell_area [dict get $totals area] [expr {100.0 * [dict get $totals area] / $cell_area}] \
  $left [expr {100.0 * $left / $cell_area}]]
close $stream

puts [format "HOLD summary: %d cells in %d chains, %.1f um2 surplus in %d cells (%.3f %% of %.1f um2)" \
  [dict get $totals cells] [dict get $totals chains] [dict get $totals drop_area] [dict get $totals drop_cells] \
  [expr {100.0 * [dict get $totals drop_area] / $cell_area}] $cell_area]
puts "HOLD report $report"
