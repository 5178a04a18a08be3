# ============================================================================
# grid_drop.tcl : static supply drop of the top from a DEF
# ============================================================================

foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $::env(DROP_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set supply $::env(DROP_SUPPLY)
set nets   $::env(DROP_NETS)
set out    $::env(DROP_OUT)
file mkdir $out

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# The tables hold every cell's power from the sign-off run. An SRAM also
# draws the access power that its sign-off settings add per macro, and each
# partition draws its own table's total, since the top's table leaves the
# partitions out.
proc read_table {path} {
  if {![file readable $path]} {
    error "power table $path is missing"
  }
  set handle [open $path r]
  set header [split [gets $handle] "\t"]
  set name_column  [lsearch -exact $header instance]
  set cell_column  [lsearch -exact $header cell]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
    error "$path has no column instance, cell or total_w"
  }
  set rows [list]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      error "$path: unparsed line '$line'"
    }
    lappend rows [list [lindex $fields $name_column] [lindex $fields $cell_column] \
      [lindex $fields $power_column]]
  }
  close $handle
  if {[llength $rows] == 0} {
    error "$path has no rows"
  }
  return $rows
}

proc macro_watts {settings} {
  set handle [open $settings r]
  set text [read $handle]
  close $handle
  set extra [dict create]
  foreach {line master milliwatts} [regexp -all -inline -line \
      {^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $text] {
    dict set extra $master [expr {$milliwatts / 1000.0}]
  }
  return $extra
}

set top_extra       [macro_watts $::env(DROP_SETTINGS)]
set partition_extra [macro_watts $::env(DROP_PARTITION_SETTINGS)]

set partition_watts 0.0
foreach row [read_table $::env(DROP_PARTITION_POWER)] {
  lassign $row name cell watts
  set partition_watts [expr {$partition_watts + $watts}]
  if {[dict exists $partition_extra $cell]} {
    set partition_watts [expr {$partition_watts + [dict get $partition_extra $cell]}]
  }
}

set total   0.0
set matched 0
set missing 0
foreach row [read_table $::env(DROP_POWER)] {
  lassign $row name cell watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The layout keeps bus brackets escaped in instance names.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  if {[dict exists $top_extra $cell]} {
    set watts [expr {$watts + [dict get $top_extra $cell]}]
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr matched
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DROP_PARTITION)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
    set total [expr {$total + $partition_watts}]
  }
}
puts [format "DROP power %.2f mW, %d cells from the table, %d not in this layout, partition %.3f mW" \
  [expr {$total * 1e3}] $matched $missing [expr {$partition_watts * 1e3}]]

# A table that fits another layout badly gives no figure.
if {$missing > $::env(DROP_MISSING_LIMIT)} {
  error "$missing cells of the power table are not in $::env(DROP_DEF)"
}

# ----------------------------------------------------------------------------
# Feeds
# ----------------------------------------------------------------------------

# Each net is fed at the ends of its straps on the die edge, as the chip's
# grid feeds the block. The feed file holds x, y, size and voltage per line.
set strap_layer [[$block getTech] findLayer $::env(DROP_FEED_LAYER)]
foreach net $nets {
  set volts [expr {$net eq $::env(DROP_POWER_NET) ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set feeds [list]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
        continue
      }
      set width [expr {min([$box getDX], [$box getDY])}]
      set half  [expr {$width / 2}]
      if {[$box getDX] >= [$box getDY]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} { lappend feeds [list [expr {[$box xMin] + $half}] $y $width] }
        if {[$box xMax] == [$die xMax]} { lappend feeds [list [expr {[$box xMax] - $half}] $y $width] }
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] == [$die yMin]} { lappend feeds [list $x [expr {[$box yMin] + $half}] $width] }
        if {[$box yMax] == [$die yMax]} { lappend feeds [list $x [expr {[$box yMax] - $half}] $width] }
      }
    }
  }
  if {[llength $feeds] == 0} {
    error "$net has no $::env(DROP_FEED_LAYER) strap that ends on the die edge"
  }
  set handle [open $out/$net.feeds w]
  foreach feed [lsort -unique $feeds] {
    lassign $feed x y width
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" [microns $x] [microns $y] [microns $width] $volts]
  }
  close $handle
  puts "DROP $net fed at [llength [lsort -unique $feeds]] strap ends"

  analyze_power_grid -net $net -vsrc $out/$net.feeds -voltage_file $out/$net.voltage.csv
}

# ----------------------------------------------------------------------------
# Worst drops
# ----------------------------------------------------------------------------

# The worst pin of each net, and the worst pin of each named cell
set report [open $out/drop.rpt w]
foreach net $nets {
  set handle [open $out/$net.voltage.csv r]
  gets $handle
  set worst -1.0
  array unset named
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "$net.voltage.csv: unparsed line '$line'"
    }
    lassign $fields name terminal layer x y volts
    set drop [expr {$net eq $::env(DROP_POWER_NET) ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $name $x $y]
    }
    foreach pattern $::env(DROP_CELLS) {
      if {[string match $pattern $name] && (![info exists named($name)] || $drop > [lindex $named($name) 0])} {
        set named($name) [list $drop $x $y]
      }
    }
  }
  close $handle
  if {$worst < 0.0} {
    error "$net.voltage.csv has no pins"
  }
  set line [format "%-4s %-28s %8.3f mV %6.3f %%  at %9.2f %9.2f  %s" $net worst \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] [lindex $where 1] [lindex $where 2] [lindex $where 0]]
  puts "DROP $line"
  puts $report $line
  foreach name [lsort [array names named]] {
    lassign $named($name) drop x y
    set line [format "%-4s %-28s %8.3f mV %6.3f %%  at %9.2f %9.2f" $net $name \
      [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $x $y]
    puts "DROP $line"
    puts $report $line
  }
}
close $report

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------

# One map per view cell and net, DROP_VIEW_SIZE um wide and high, with the
# cell near its west edge so that the rail east to the nearest feed shows.
# The map is laid over Metal1, where the rails carry the drop, and signal
# wires are left out. Its limits would be set in percent of its own range,
# so every map keeps its own scale in its legend.
if {[info exists ::env(DROP_VIEW_CELLS)] && $::env(DROP_VIEW_CELLS) ne ""} {
  lassign $::env(DROP_VIEW_SIZE) width height
  gui::set_heatmap IRDrop Layer Metal1
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop GridX 5.0
  gui::set_heatmap IRDrop GridY 3.78

  # The map takes its first data from the last net analysed, whatever net
  # it is set to, so one picture is drawn and thrown away first.
  save_image -resolution 50 -display_option {{Heat Maps/IR Drop} true} $out/first.png
  file delete $out/first.png
  foreach name $::env(DROP_VIEW_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no view cell $name in $::env(DROP_DEF)"
    }
    set box [$inst getBBox]
    set x0 [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - 0.15 * $width}]
    set y0 [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] - 0.5 * $height}]
    foreach net $nets {
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop rebuild
      save_image -area [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] \
        -resolution $::env(DROP_RESOLUTION) \
        -display_option {{Heat Maps/IR Drop} true} -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} $out/${name}_$net.png
    }
  }
}
