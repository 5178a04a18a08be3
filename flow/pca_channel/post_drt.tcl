# ============================================================================
# post_drt.tcl : setup ECO on the routed partition
# ============================================================================

source $::env(PCA_ROOT)/flow/corner_rc.tcl

set ::eco_block  [ord::get_db_block]
set ::eco_margin $::env(SETUP_ECO_MARGIN)

# The routed wires are extracted at the slow corner's RC without fill, as
# make measure-nofill times them. The fill, drawn after this step, took
# about 0.1 ns from the worst paths, so the margin stands above that.
proc ::eco_extract {round} {
  set ::env(RC_RULES) $::env(SETUP_ECO_RC_RULES)
  set ::env(RC_CAP)   $::env(SETUP_ECO_RC_CAP)
  set spef $::env(RESULTS_DIR)/5_2_setup_eco_$round.spef
  ::corner_spef $spef
  read_spef $spef
}

# Latches that borrow end their paths at zero slack, which sizing cannot
# raise, so only flip-flop data pins are taken as endpoints.
set ::eco_ends [all_registers -edge_triggered -data_pins]

proc ::eco_paths {count slack} {
  return [find_timing_paths -path_delay max -to $::eco_ends -group_path_count $count \
    -endpoint_path_count 1 -slack_max $slack -sort_by_slack]
}

proc ::eco_worst {} {
  return [get_property [lindex [::eco_paths 1 1e9] 0] slack]
}

# ----------------------------------------------------------------------------
# Stronger masters
# ----------------------------------------------------------------------------

# The next drive of the same function, for logic cells off the clock tree
proc ::eco_stronger {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
    return ""
  }
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> base drive]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  foreach next {2 3 4 8 16} {
    if {$next > $drive && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
      return ${base}_$next
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round sizes up the drivers along the worst path of every endpoint
# below the margin, legalizes the rows, and routes again the nets of every
# cell that was resized or moved.
for {set round 0} {$round < $::env(SETUP_ECO_ROUNDS)} {incr round} {
  ::eco_extract $round
  set paths [::eco_paths $::env(SETUP_ECO_ENDPOINTS) $::eco_margin]
  puts [format "ECO round %d: worst %.3f ns at a flip-flop, %d endpoints below %.3f ns" $round \
    [::eco_worst] [llength $paths] $::eco_margin]
  if {[llength $paths] == 0} {
    break
  }

  set resized [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $resized $name]} {
        continue
      }
      set inst [$::eco_block findInst $name]
      set cell [::eco_stronger $inst]
      if {$cell ne ""} {
        replace_cell $name $cell
        dict set resized $name $cell
      }
    }
  }
  puts "ECO round $round: [dict size $resized] cells sized up"
  if {[dict size $resized] == 0} {
    break
  }

  # Decap cells fill the row gaps before routing, so those beside a sized
  # cell give way. The filler step fills what the legalizer leaves.
  set decaps 0
  set reach [expr {5 * [$::eco_block getDbUnitsPerMicron]}]
  set boxes [lmap name [dict keys $resized] {[$::eco_block findInst $name] getBBox}]
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    foreach sized $boxes {
      if {[$box yMin] < [$sized yMax] && [$box yMax] > [$sized yMin]
          && [$box xMin] < [$sized xMax] + $reach && [$box xMax] > [$sized xMin] - $reach} {
        odb::dbInst_destroy $inst
        incr decaps
        break
      }
    }
  }
  puts "ECO round $round: $decaps decap cells removed"

  set before [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set touched [dict keys $resized]
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      lappend touched $name
    }
  }
  puts "ECO round $round: [expr {[llength $touched] - [dict size $resized]}] cells moved"

  global_route -start_incremental -allow_congestion
  foreach name [lsort -unique $touched] {
    foreach iterm [[$::eco_block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args
}

::eco_extract final
puts [format "ECO result: worst %.3f ns at a flip-flop, slow corner's RC without fill" [::eco_worst]]
