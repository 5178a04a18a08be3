# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

source $::env(PCA_ROOT)/flow/scan_map.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)
set band       [expr {int($::env(SCAN_BAND) * $dbu)}]

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

set ::sync_prefixes {}
set sync_file [open $::env(SCAN_SYNC_FILE)]
foreach line [split [read $sync_file] \n] {
  if {[string trim $line] ne ""} {
    lappend ::sync_prefixes [string trim $line]
  }
}
close $sync_file

proc is_sync_first {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $::sync_prefixes {
    if {[string first $prefix $name] == 0} {
      set next [string index $name [string length $prefix]]
      if {$next in {"" "\[" "\$"}} {
        return 1
      }
    }
  }
  return 0
}

# Removes a driver whose outputs no longer reach anything, and its own
# drivers after it, such as the tie cell behind a constant scan output.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

set twins [dict values $::scan_twin]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    dict set scan_flops [$inst getName] none
  }
}

set domains {}
foreach {clock indices} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![dict exists $scan_flops [$inst getName]]} {
      continue
    }
    if {[dict get $scan_flops [$inst getName]] ne "none"} {
      error "[$inst getName] is clocked by both [dict get $scan_flops [$inst getName]] and $clock"
    }
    dict set scan_flops [$inst getName] $clock
    lappend flops $inst
  }
  dict set domains $clock [list $indices $flops]
}

set orphans {}
dict for {name clock} $scan_flops {
  if {$clock eq "none"} {
    lappend orphans $name
  }
}
if {[llength $orphans] > 0} {
  error "[llength $orphans] scan flip-flops have no chain clock, such as [lindex $orphans 0]"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A domain is cut into one vertical strip per chain. Each chain climbs the
# west half of its strip and comes back down the east half in bands, so
# both ends stay near the scan ports on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc band_order {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

set chains {}
dict for {clock entry} $domains {
  lassign $entry indices flops
  set count [llength $indices]
  set total [llength $flops]
  if {$total > $count * $max_length} {
    error "$total flip-flops on $clock exceed $count chains of $max_length"
  }

  set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [band_order [lrange $strip $half end] $band 0]]

    # A chain must never end on a synchronizer's first stage.
    if {[llength $order] > 1 && [is_sync_first [lindex $order end]]} {
      for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
        if {![is_sync_first [lindex $order $j]]} {
          set last [lindex $order end]
          lset order end [lindex $order $j]
          lset order $j $last
          break
        }
      }
    }
    lappend chains [list [lindex $indices $k] $clock $order]
  }
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_1]
set report [open $::env(PCA_BUILD)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first / last"]

foreach chain $chains {
  lassign $chain index clock order
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "chain $index has no scan_in or scan_out port"
  }
  if {[llength $order] == 0} {
    error "chain $index on $clock is empty"
  }

  set previous [$in_port getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm $::scan_data_pin] connect $previous
    [$inst findITerm $::scan_enable_pin] connect $scan_enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      $q connect $previous
    }
    incr position
  }

  # The port leaves its constant driver for a buffer behind the last flop.
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create $block "scan_chain${index}_out"]
  $out_port connect $out_net
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        remove_unloaded $driver
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set line [format "%-6d %-10s %7d  %s / %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "SCAN $line"
  puts $report $line
}
close $report

# Supplies of the new scan-out buffers
global_connect
