# ============================================================================
# check_floorplan.tcl : placed level against the floorplan and scan targets
# ============================================================================

set failures 0

proc result {ok name detail} {
  puts [format "%-6s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Reads the assignments of a level's config.mk and the files it includes.
# Any other kind of line stops the check, so that no setting is missed.
proc read_settings {file} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set line [regsub {^export\s+} $line {}]
    if {[regexp {^include\s+(\S+)$} $line -> path]} {
      read_settings [expand $path]
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*(\+=|\?=|:=|=)\s*(.*)$} $line -> name op value]} {
      set value [expand [string trim $value]]
      if {$op eq "+=" && [dict exists $::settings $name]} {
        set value "[dict get $::settings $name] $value"
      } elseif {$op eq "?=" && [dict exists $::settings $name]} {
        continue
      }
      dict set ::settings $name [string trim $value]
    } else {
      error "$file: cannot read the line '$line'"
    }
  }
}

proc expand {value} {
  while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value -> name]} {
    if {[dict exists $::settings $name]} {
      set replacement [dict get $::settings $name]
    } elseif {[info exists ::env($name)]} {
      set replacement $::env($name)
    } else {
      set replacement ""
    }
    set value [string map [list "\$($name)" $replacement] $value]
  }
  return $value
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "setting $name is missing"
  }
  return [dict get $::settings $name]
}

set ::settings [dict create PCA_ROOT $::env(PCA_ROOT) PCA_BUILD $::env(CHECK_BUILD) \
  PCA_BUILD_ROOT [file dirname $::env(CHECK_BUILD)]]
read_settings $::env(CHECK_CONFIG)
set level $::env(CHECK_LEVEL)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [setting SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_area 0.0
foreach inst $srams {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + [um [$box dx]] * [um [$box dy]]}]
}
set partition_area 0.0
foreach inst $partitions {
  set box [$inst getBBox]
  set partition_area [expr {$partition_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $sram_area) / ($core_area - $partition_area)}]
set target [setting UTILIZATION_TARGET]
set tolerance [setting UTILIZATION_TOLERANCE]
result [expr {abs($utilization - $target) <= $tolerance}] "utilization" \
  [format "%.1f %% against %.0f %% +- %.0f" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_area   [expr {$die_width * $die_height / 1e6}]
if {$level eq "pca_channel"} {
  set ratio [expr {$die_width / $die_height}]
  result [expr {abs($ratio - [setting OUTLINE_ASPECT]) <= 0.05}] "outline 2:1, wide" \
    [format "%.2f x %.2f um, %.3f" $die_width $die_height $ratio]
} else {
  set ratio [expr {$die_height / $die_width}]
  result [expr {$ratio >= 1.3 && $ratio <= 1.7}] "outline about 1.5:1, tall" \
    [format "%.2f x %.2f um, %.3f" $die_width $die_height $ratio]
  result [expr {$die_area <= [setting OUTLINE_LIMIT]}] "die area" \
    [format "%.3f mm2 against %.1f" $die_area [setting OUTLINE_LIMIT]]
}

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set least_margin [tcl::mathfunc::min {*}$margins]
result [expr {$least_margin >= [setting DIE_MARGIN] - 0.5}] "die to core" \
  [format "least %.2f um against %.2f" $least_margin [setting DIE_MARGIN]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros [concat $srams $partitions]
set overlaps 0
set outside 0
foreach a $macros {
  set box [$a getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach b $macros {
    if {$a ne $b} {
      set other [$b getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        incr overlaps
      }
    }
  }
  if {[$a getPlacementStatus] ni {LOCKED FIRM}} {
    incr outside
  }
}
result [expr {$overlaps == 0 && $outside == 0}] "macros fixed, inside, apart" \
  "[llength $macros] macros, $overlaps overlaps, $outside outside or loose"

if {$level eq "pca_channel"} {
  # Every bank flush with the east edge or its pair partner, north pair R0
  # against the north edge, south pair MX against the south edge.
  set wrong {}
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set ok [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]}]
    } else {
      set ok [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}]
    }
    if {!$ok} {
      lappend wrong [$inst getName]
    }
  }
  set east [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
  result [expr {[llength $srams] == 4 && [llength $wrong] == 0 && $east == [$core xMax]}] \
    "SRAM block orientation" "[llength $srams] banks, pins facing the corridor: [expr {[llength $wrong] ? $wrong : {all}}]"
} else {
  # Partitions in one column behind the sample band, channel 0 north, R0,
  # with plain channels of at most 40 um.
  set column [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]
  set order [lmap inst $column {regexp -inline {[0-9]+$} [$inst getName]}]
  set gaps {}
  for {set k 1} {$k < [llength $column]} {incr k} {
    lappend gaps [um [expr {[[[lindex $column [expr {$k - 1}]] getBBox] yMin] - [[[lindex $column $k] getBBox] yMax]}]]
  }
  set west [lsort -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
  set column_west [expr {[$core xMin] + round([setting SAMPLE_BAND] * $dbu)}]
  set orients [lsort -unique [lmap inst $partitions {$inst getOrient}]]
  result [expr {$order eq {0 1 2 3} && $west eq [list $column_west] && $orients eq {R0}
                && [tcl::mathfunc::max {*}$gaps] <= 40.0}] "partition column" \
    "north to south $order, channels [lmap gap $gaps {format %.1f $gap}] um"

  # Banks flush with the east edge, alternating MX and R0 from the south,
  # and the top bank MX with its pins to the north.
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  set orients [lmap inst $stack {$inst getOrient}]
  set east [lsort -unique [lmap inst $srams {[$inst getBBox] xMax}]]
  result [expr {$orients eq {MX R0 MX R0 MX R0 MX MX} && $east eq [list [$core xMax]]}] \
    "bank stack orientation" "south to north $orients"

  set bank_west [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
  set partition_east [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]
  set logic_column [expr {[um [expr {$bank_west - $partition_east}]] - [setting PARTITION_GAP] - [setting BANK_WEST_HALO]}]
  result [expr {$logic_column >= [setting LOGIC_COLUMN_MIN]}] "logic column west of banks" \
    [format "%.1f um against %s" $logic_column [setting LOGIC_COLUMN_MIN]]
}

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------

# No standard cell within a macro's halo: the row halo on every side, and at
# the top the bank's west halo beside the bank itself.
set intruders 0
set example ""
foreach inst $srams {
  set box [$inst getBBox]
  set halo_x [expr {round([setting ROW_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting ROW_HALO_Y] * $dbu)}]
  set regions [list [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
  if {$level eq "pca_top"} {
    lappend regions [list [expr {[$box xMin] - round([setting BANK_WEST_HALO] * $dbu)}] [$box yMin] \
                          [$box xMin] [$box yMax]]
  }
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
        incr intruders
        set example [$cell getName]
      }
    }
  }
}
result [expr {$intruders == 0}] "macro halos" \
  [expr {$intruders ? "$intruders cells inside, such as $example" : "clear"}]

set unplaced 0
foreach inst $cells {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "standard cells placed" "$unplaced unplaced"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set sides [list west [setting PINS_WEST] east [setting PINS_EAST] \
  south [setting PINS_SOUTH] north [setting PINS_NORTH]]
set misplaced {}
set supply_layers {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  lappend signal_layers {*}$layers
  set edge none
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  set wanted none
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "none" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge, not $wanted)"
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, such as [lindex $misplaced 0]" : "[llength [$block getBTerms]] pins on their edges"}]

if {$level eq "pca_channel"} {
  set box [[$block findBTerm core_clk] getBBox]
  set offset [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2)}]]
  result [expr {$offset <= 2.0}] "core_clk at centre of east edge" [format "%.2f um off centre" $offset]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set supply_layer [expr {$level eq "pca_channel" ? "TopMetal1" : "TopMetal2"}]
set signal_layers [lsort -unique $signal_layers]
set supply_layers [lsort -unique $supply_layers]
set allowed {Metal2 Metal3 Metal4 Metal5}
set stray [lmap layer $signal_layers {expr {$layer in $allowed ? [continue] : $layer}}]
result [expr {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5" && [llength $stray] == 0}] \
  "signal layers Metal1 to Metal5" "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], pins on $signal_layers"
result [expr {$supply_layers eq [list $supply_layer]}] "supply pins on $supply_layer" "pins on $supply_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set sync_prefixes {}
set sync_file [open [setting SCAN_SYNC_FILE]]
foreach line [split [read $sync_file] \n] {
  if {[string trim $line] ne ""} {
    lappend sync_prefixes [string trim $line]
  }
}
close $sync_file

set clock_of {}
foreach {clock indices} [setting SCAN_CHAINS] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      dict set clock_of [$inst getName] $clock
    }
  }
}

# Follows a chain from its scan_in net through buffers and inverters to the
# next scan data pin, until it meets a port or a partition's scan pin. Setup
# repair splits chain nets with inverter pairs, so the hop also returns how
# many inverters it passed.
proc next_hop {net {inverters 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst $inverters]
    }
    if {[$master getType] eq "BLOCK" && [string match scan_in* $pin]} {
      return [list partition $inst $pin $inverters]
    }
    set passed -1
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
      set passed $inverters
    } elseif {[string match sg13g2_inv_* [$master getName]]} {
      set passed [expr {$inverters + 1}]
    }
    if {$passed >= 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_hop [$out getNet] $passed]
          if {[lindex $found 0] ne "none"} {
            return $found
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName] $inverters]
    }
  }
  return [list none]
}

set scan_total 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    incr scan_total
  }
}

set stitched 0
foreach {clock indices} [setting SCAN_CHAINS] {
  foreach index $indices {
    set problems {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set hop [next_hop $net]
      if {[lindex $hop 0] ne "flop"} {
        break
      }
      set inst [lindex $hop 1]
      set name [$inst getName]
      if {[lindex $hop 2] % 2} {
        lappend problems "inverted into $name"
      }
      if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
        lappend problems "[$inst getName] is not on $clock"
      }
      incr length
      set last [string map {\\ {}} [$inst getName]]
      set net [[$inst findITerm Q] getNet]
      if {$length > 100000} {
        break
      }
    }
    if {[lrange $hop 0 1] ne [list port "scan_out\[$index\]"] || [lindex $hop 2] % 2} {
      lappend problems "ends at $hop"
    }
    if {$length > [setting SCAN_MAX_LENGTH]} {
      lappend problems "$length flops"
    }
    foreach prefix $sync_prefixes {
      if {[string first $prefix $last] == 0 && [string index $last [string length $prefix]] in {"\[" "\$" ""}} {
        lappend problems "ends on synchronizer stage $last"
      }
    }
    incr stitched $length
    result [expr {[llength $problems] == 0}] "scan chain $index ($clock)" \
      [expr {[llength $problems] ? [lindex $problems 0] : "$length flops"}]
  }
}
result [expr {$stitched == $scan_total}] "every scan flop in a chain" "$stitched of $scan_total"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The placed groups are held to the plan that the placement drew: one group
# per grid site, each beside its site, with the planned cells, its inputs on
# its own tie pair and its flip-flop on a scan clock.
source [file join [setting PCA_ROOT] flow spare_plan.tcl]
set optional [dict create BANK_WEST_HALO 0 PARTITION_GAP 0]
foreach name {BANK_WEST_HALO PARTITION_GAP} {
  if {[dict exists $::settings $name]} {
    dict set optional $name [setting $name]
  }
}
set pitch [setting SPARE_PITCH]
set sites [::spare_sites $block $pitch [setting ROW_HALO_X] [setting ROW_HALO_Y] \
  [dict get $optional BANK_WEST_HALO] [dict get $optional PARTITION_GAP] \
  [setting SPARE_DROP_SRAM_ROWS] [setting SPARE_CLEARANCE]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set groups [dict create]
foreach inst $cells {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups [scan $group %d] $inst
  }
}

set wanted [dict create [::spare_kind [setting SPARE_TIE_HIGH]] 1 [::spare_kind [setting SPARE_TIE_LOW]] 1]
foreach {master count} [setting SPARE_CELLS] {
  dict incr wanted [::spare_kind $master] $count
}
set wanted [lsort -stride 2 -index 0 $wanted]

set spare_area 0.0
set wrong_kinds {}
set far {}
set untied {}
set loose {}
set unclocked {}
set farthest 0.0
dict for {group members} $groups {
  set kinds [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master [$inst getMaster]
    dict incr kinds [::spare_kind [$master getName]]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]

    set flop [expr {[$master getName] in {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}}]
    if {$flop && ![dict exists $clock_of [$inst getName]]} {
      lappend unclocked [$inst getName]
    }
    if {!$flop && ![string match sg13g2_tie* [$master getName]] && ![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match [format "spare_%02d_tie*" $group] [[$driver getInst] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/$pin"
      }
    }
  }
  if {[lsort -stride 2 -index 0 $kinds] ne $wanted} {
    lappend wrong_kinds $group
  }
  if {$group < [llength $sites]} {
    lassign [lindex $sites $group] site_x site_y
    set distance [um [expr {abs($sum_x / [llength $members] - $site_x) + abs($sum_y / [llength $members] - $site_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $pitch / 4.0} {
      lappend far $group
    }
  } else {
    lappend far $group
  }
}

result [expr {[dict size $groups] == [llength $sites] && [llength $sites] > 0}] "spare groups on the grid" \
  [format "%d of %d sites, %.0f um pitch, %.1f um2 (%.2f %% of cells)" [dict size $groups] [llength $sites] \
    $pitch $spare_area [expr {100.0 * $spare_area / $cell_area}]]
if {[dict size $groups] == 0} {
  result 0 "spare groups beside their sites" "no spare groups"
  result 0 "spare group contents" "no spare groups"
} else {
  result [expr {[llength $far] == 0}] "spare groups beside their sites" \
    [expr {[llength $far] ? "[llength $far] away, such as group [lindex $far 0]" : [format "within %.1f um" $farthest]}]
  result [expr {[llength $wrong_kinds] == 0}] "spare group contents" \
    [expr {[llength $wrong_kinds] ? "[llength $wrong_kinds] groups differ, such as [lindex $wrong_kinds 0]" : $wanted}]
}
result [expr {[llength $untied] == 0 && [llength $loose] == 0}] "spare inputs tied, gates kept" \
  [expr {[llength $untied] ? "[llength $untied] untied, such as [lindex $untied 0]" : \
    [expr {[llength $loose] ? "[llength $loose] gates not dont_touch" : "every group"}]}]
result [expr {[llength $unclocked] == 0}] "spare flip-flops clocked" \
  [expr {[llength $unclocked] ? "[llength $unclocked] without a scan clock" : "[dict size $groups] on their domains"}]

# The partitions' chains pass the top unchanged, chain 6c + k to pin k of
# channel c.
if {$level eq "pca_top"} {
  set wrong 0
  for {set index 0} {$index < 24} {incr index} {
    set hop [next_hop [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set expected [list partition u_channel[expr {$index / 6}] "scan_in\[[expr {$index % 6}]\]"]
    if {[lindex $hop 0] ne "partition" || [[lindex $hop 1] getName] ne [lindex $expected 1]
        || [lindex $hop 2] ne [lindex $expected 2] || [lindex $hop 3] % 2} {
      incr wrong
    }
  }
  result [expr {$wrong == 0}] "partition chains 0 to 23" "$wrong not on their partition pin"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}] $level: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
