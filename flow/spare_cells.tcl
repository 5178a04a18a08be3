# ============================================================================
# spare_cells.tcl : spare gate groups placed on a grid
# ============================================================================

source $::env(PCA_ROOT)/flow/scan_map.tcl
source $::env(PCA_ROOT)/flow/spare_plan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)

foreach name {BANK_WEST_HALO PARTITION_GAP} {
  if {![info exists ::env($name)]} {
    set ::env($name) 0
  }
}
set sites [::spare_sites $block $pitch $::env(ROW_HALO_X) $::env(ROW_HALO_Y) \
  $::env(BANK_WEST_HALO) $::env(PARTITION_GAP) $::env(SPARE_DROP_SRAM_ROWS) $::env(SPARE_CLEARANCE)]
if {[llength $sites] == 0} {
  error "no site for a spare group"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A spare flip-flop is clocked by its domain's root net, behind the port
# and the scan clock mux but ahead of every clock gate, so that the tree
# builder balances it with the registers it may later join.
proc root_net {block clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL"} {
    error "clock $clock has no port"
  }
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set mux [[lindex $loads 0] getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      return $net
    }
    set output [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set net [[lindex $output 0] getNet]
  }
}

set twins [dict values $::scan_twin]
set domains {}
set registers {}
foreach {clock indices} $::env(SCAN_CHAINS) {
  lappend domains $clock
  dict set roots $clock [root_net $block $clock]
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $twins} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
  }
}

# A group takes the clock that most registers within half a pitch of its
# site use, because a fix needs a flip-flop of the logic beside it.
proc site_domain {x y reach domains registers} {
  set counts [dict create]
  foreach domain $domains {
    dict set counts $domain 0
  }
  foreach entry $registers {
    lassign $entry rx ry clock
    if {abs($rx - $x) <= $reach && abs($ry - $y) <= $reach} {
      dict incr counts $clock
    }
  }
  set best [lindex $domains 0]
  foreach domain $domains {
    if {[dict get $counts $domain] > [dict get $counts $best]} {
      set best $domain
    }
  }
  return $best
}

# Every further domain gets the group nearest the centre of its registers,
# so that each clock has at least one spare flip-flop.
set assigned [dict create]
foreach domain [lrange $domains 1 end] {
  set own [lmap entry $registers {expr {[lindex $entry 2] eq $domain ? $entry : [continue]}}]
  if {[llength $own] == 0} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $own {lindex $entry 0}]] / [llength $own]}]
  set centre_y [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $own {lindex $entry 1}]] / [llength $own]}]
  set best ""
  for {set index 0} {$index < [llength $sites]} {incr index} {
    lassign [lindex $sites $index] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {![dict exists $assigned $index] && ($best eq "" || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict set assigned $best $domain
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set low_master  [$db findMaster $::env(SPARE_TIE_LOW)]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set reach       [expr {round($pitch * $dbu / 2.0)}]
set report [open $::env(PCA_BUILD)/spare_cells.rpt w]
puts $report [format "%-6s %10s %10s  %-10s %s" group x y clock cells]

set group 0
foreach site $sites {
  lassign $site x y
  if {[dict exists $assigned $group]} {
    set clock [dict get $assigned $group]
  } else {
    set clock [site_domain $x $y $reach $domains $registers]
  }

  # One tie pair serves every tied input of the group.
  set members {}
  foreach {tie_master suffix} [list $high_master high $low_master low] {
    set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_%s" $group [::spare_kind [$tie_master getName]]]]
    set tie_net($suffix) [odb::dbNet_create $block [format "spare_%02d_%s" $group $suffix]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net($suffix)
      }
    }
    lappend members $tie
  }

  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master [::spare_name $group $master_name $k]]
      if {$master_name in $twins} {
        # D low and reset high, scan pins left to the stitching
        [$inst findITerm D] connect $tie_net(low)
        [$inst findITerm RESET_B] connect $tie_net(high)
        [$inst findITerm CLK] connect [dict get $roots $clock]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net(low)
          }
        }
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }

  # Two rows beside the site, left to the legalizer
  set half [expr {[llength $members] / 2}]
  set row_y [expr {[[$block getCoreArea] yMin] + ($y - [[$block getCoreArea] yMin]) / $row_height * $row_height}]
  foreach line [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
    set width [tcl::mathop::+ {*}[lmap inst $line {[$inst getMaster] getWidth}]]
    set cursor [expr {$x - $width / 2}]
    foreach inst $line {
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  foreach inst [lrange $members 0 1] {
    $inst setDoNotTouch 1
  }
  $tie_net(high) setDoNotTouch 1
  $tie_net(low) setDoNotTouch 1

  puts $report [format "%-6d %10.2f %10.2f  %-10s %d" $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock [llength $members]]
  incr group
}
close $report

global_connect

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
puts [format "SPARE %d groups on a %.0f um pitch, %.1f um2" $group $pitch $area]
