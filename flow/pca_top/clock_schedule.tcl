# ============================================================================
# clock_schedule.tcl : top registers balanced to partitions, ACC offset
# ============================================================================

set block     [ord::get_db_block]
set scene     $::env(BALANCE_SCENE)
set tolerance $::env(BALANCE_TOLERANCE)

source $::env(PCA_ROOT)/flow/pin_arrival.tcl

proc ::center_of {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc ::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Loads of a net, driver left out
proc ::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# A chain cell goes between the pins that it delays and the cells before
# it. Cells are tried from the longest, and one that overshoots the goal
# by more than the tolerance is taken out again. The measure is a command
# that returns the arrival to be raised.
proc ::chain_undo {name} {
  set block [ord::get_db_block]
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set ::schedule_cells {}

proc ::delay_chain {label pins location measure goal} {
  set tolerance $::env(BALANCE_TOLERANCE)
  set gap [expr {$goal - [{*}$measure]}]
  puts [format "BALANCE %s %.3f ns before its goal of %.3f ns" $label $gap $goal]
  set chain {}
  set index 0
  while {$gap > $tolerance} {
    set kept 0
    foreach cell $::env(BALANCE_CELLS) {
      set name [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -location $location -buffer_name ${label}_delay_$index -net_name ${label}_delay_net_$index]]
      estimate_parasitics -placement
      set left [expr {$goal - [{*}$measure]}]
      if {$left >= -$tolerance} {
        set kept 1
        break
      }
      ::chain_undo $name
      estimate_parasitics -placement
    }
    if {!$kept} {
      break
    }
    puts [format "BALANCE %s after %s, %.3f ns left" $name $cell $left]
    lappend chain $name
    set pins [list $name/A]
    set gap $left
    incr index
  }
  lappend ::schedule_cells {*}$chain
  return $chain
}

# Mean arrival of the flip-flops, as the partition's clock report and the
# port budgets count them. An even sample of the registers keeps the many
# trials of the chains quick.
proc ::clock_mean {clock} {
  if {![info exists ::flop_sample($clock)]} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
      if {[$master getType] ne "BLOCK" && ![string match *gcp* [$master getName]]} {
        lappend pins [get_full_name $pin]
      }
    }
    set step [expr {max(1, [llength $pins] / $::env(BALANCE_SAMPLE))}]
    set ::flop_sample($clock) {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend ::flop_sample($clock) [lindex $pins $index]
    }
  }
  return [::pins_mean $::flop_sample($clock) $::env(BALANCE_SCENE) $clock]
}

proc ::pins_mean {pins scene clock} {
  return [::mean_of [lmap pin $pins {::pin_arrival $pin $scene $clock}]]
}

# ----------------------------------------------------------------------------
# Goal
# ----------------------------------------------------------------------------

# The partition's registers arrive behind its clock pin by the mean that its
# own clock report gives, and the top's registers are balanced to them.
set report [open $::env(PARTITION_CLOCK_REPORT)]
set behind ""
foreach line [split [read $report] \n] {
  if {[regexp "^core_clk +$scene +\[0-9\]+ registers +mean +(\[0-9.\]+)" $line -> value]} {
    set behind $value
  }
}
close $report
if {$behind eq ""} {
  error "no core_clk mean at $scene in $::env(PARTITION_CLOCK_REPORT)"
}

estimate_parasitics -placement
set partition_pins [lmap sink [dict get $::trunk_sinks core_clk] {string cat [lindex $sink 0] /core_clk}]
set pin_mean [::pins_mean $partition_pins $scene core_clk]
set goal [expr {$pin_mean + $behind}]
puts [format "BALANCE partition pins %.3f ns, registers %.3f ns behind, goal %.3f ns at %s" \
  $pin_mean $behind $goal $scene]

# ----------------------------------------------------------------------------
# Top registers of core_clk
# ----------------------------------------------------------------------------

# The top's tree and the partition trunk both start at the mux, and the
# top's registers wait behind a chain beside it.
set mux  [$block findInst $::clock_mux(core_clk)]
set root $::clock_root(core_clk)
set top_pins {}
foreach iterm [::net_loads $root] {
  if {![string match core_clk_trunk* [[$iterm getInst] getName]]} {
    lappend top_pins [::pin_name $iterm]
  }
}
set center $root

# Where the top's tree is the slower one, the partitions wait instead.
proc ::partition_registers {pins behind} {
  return [expr {[::pins_mean $pins $::env(BALANCE_SCENE) core_clk] + $behind}]
}

set top_mean [::clock_mean core_clk]
if {$top_mean > $goal + $tolerance} {
  set branch_pins {}
  foreach iterm [::net_loads $center] {
    if {[string match core_clk_trunk_center* [[$iterm getInst] getName]]} {
      lappend branch_pins [::pin_name $iterm]
    }
  }
  ::delay_chain core_branch $branch_pins [::center_of $mux] \
    [list ::partition_registers $partition_pins $behind] $top_mean
  set goal [::partition_registers $partition_pins $behind]
} else {
  ::delay_chain core_top $top_pins [::center_of $mux] {::clock_mean core_clk} $goal
}

# ----------------------------------------------------------------------------
# Top registers of cfg_clk
# ----------------------------------------------------------------------------

set mux  [$block findInst $::clock_mux(cfg_clk)]
set root $::clock_root(cfg_clk)
set cfg_pins [lmap iterm [::net_loads $root] {::pin_name $iterm}]
::delay_chain cfg_top $cfg_pins [::center_of $mux] {::clock_mean cfg_clk} $goal

# ----------------------------------------------------------------------------
# Accumulator clock gate
# ----------------------------------------------------------------------------

set offset    $::env(CLOCK_OFFSET_NS)
set gated     [$block findNet $::offset_net]
set gate      [[$gated getFirstOutput] getInst]
set gate_name [$gate getName]

# Register clock pins behind the gate, through the tree's buffers
set sinks {}
set queue [list $gated]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [::net_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend queue [[[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
    } else {
      lappend sinks [::pin_name $iterm]
    }
  }
}
set step [expr {max(1, [llength $sinks] / 64)}]
set sample {}
for {set index 0} {$index < [llength $sinks]} {incr index $step} {
  lappend sample [lindex $sinks $index]
}
set gated_mean [::pins_mean $sample $scene core_clk]
set target [expr {[::clock_mean core_clk] - $offset}]
set gate_out [::pin_arrival $gate_name/GCLK $scene core_clk]
puts [format "OFFSET %s at %.3f ns, %d registers behind it at %.3f ns, SRAM target %.3f ns" \
  $gate_name $gate_out [llength $sinks] $gated_mean $target]

# The SRAM pins follow the gate by a head buffer and a delay cell. Where that
# comes too late, the gate is fed from the root of the top's tree over its
# own repeaters, and a chain at its output brings its registers back to
# their arrival. Delay cells drive too weakly to take the gate's wire.
set advance [expr {$gate_out + $::env(CLOCK_OFFSET_LEAD) - $target}]
if {$advance > 0} {
  set root_driver [[$::clock_root(core_clk) getFirstOutput] getInst]
  lassign [::center_of $root_driver] x0 y0
  lassign [::center_of $gate] x1 y1
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [::trunk_path accum_gate_tap \
    [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] $::clock_root(core_clk)]
  estimate_parasitics -placement
  puts [format "OFFSET %s fed from the root at %.3f ns" $gate_name \
    [::pin_arrival $gate_name/CLK $scene core_clk]]
}

# The SRAM pins get their own tap on the gate output, made before the
# registers' chain so that the chain is measured with its load. Delay cells
# drive too weakly to take further taps.
set ::offset_tap [::trunk_buffer accum_tap {*}[::center_of $gate] $gated]
if {$advance > 0} {
  set gated_pins {}
  foreach iterm [::net_loads $gated] {
    if {[[$iterm getInst] getName] ne "accum_tap"} {
      lappend gated_pins [::pin_name $iterm]
    }
  }
  ::delay_chain accum_gate $gated_pins [::center_of $gate] [list ::pins_mean $sample $scene core_clk] $gated_mean
}

# ----------------------------------------------------------------------------
# ACC offset
# ----------------------------------------------------------------------------

# Each SRAM pin gets a delay cell beside it, fed by a head buffer beside
# the tap, so that a later pin loads no earlier one. The pair of tap and
# delay cell that comes nearest the target is tried first,
# guessed from the cell's measured delay, and a miss beyond the tolerance
# is undone. Without a hit the nearest early try is made again and trimmed
# up by small cells before its delay cell.
set taps [list $::offset_tap]
estimate_parasitics -placement
set ::offset_target [expr {[::clock_mean core_clk] - $offset - $::env(CLOCK_OFFSET_ROUTED_BIAS)}]
set ::offset_taps {}
foreach net $taps {
  dict set ::offset_taps $net [::pin_arrival [::pin_name [$net getFirstOutput]] $scene core_clk]
}
set ::offset_estimate {}
foreach cell $::env(CLOCK_OFFSET_DELAY_CELLS) guess $::env(CLOCK_OFFSET_DELAY_GUESS) {
  dict set ::offset_estimate $cell $guess
}

proc ::offset_undo {iterm cells} {
  set block [ord::get_db_block]
  $iterm disconnect
  foreach name $cells {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc ::offset_miss {sink} {
  return [expr {[::pin_arrival $sink $::env(BALANCE_SCENE) core_clk] - $::offset_target}]
}

# The head buffer takes the long wire, and the delay cell sits beside the
# pin, so that the wire adds little and changes little once it is routed.
proc ::offset_connect {iterm sink net cell leaf_at label} {
  $iterm connect $net
  set leaf [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $sink] \
    -location $leaf_at -buffer_name accum_offset_leaf_$label -net_name accum_offset_net_$label]]
  set head [get_full_name [insert_buffer -buffer_cell $::env(CLOCK_OFFSET_BUFFER) -load_pins [get_pins $leaf/A] \
    -location [::center_of [[$net getFirstOutput] getInst]] \
    -buffer_name accum_offset_head_$label -net_name accum_offset_head_net_$label]]
  estimate_parasitics -placement
  return [list $leaf $head]
}

proc ::place_offset {sink label} {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_OFFSET_TOLERANCE)
  lassign [split $sink /] inst_name pin_name
  set bank  [$block findInst $inst_name]
  set iterm [$bank findITerm $pin_name]
  lassign [::center_of $iterm] pin_x pin_y
  set side [expr {[[$iterm getBBox] yCenter] > [[$bank getBBox] yCenter] ? 1 : -1}]
  set leaf_at [list $pin_x [expr {$pin_y + $side * 8.0}]]

  set tried {}
  set tries {}
  for {set attempt 0} {$attempt < 16} {incr attempt} {
    set choice ""
    dict for {net arrival} $::offset_taps {
      dict for {cell delay} $::offset_estimate {
        if {[list $net $cell] in $tried} {
          continue
        }
        set guess [expr {abs($arrival + $delay - $::offset_target)}]
        if {$choice eq "" || $guess < $choice_guess} {
          set choice [list $net $cell]
          set choice_guess $guess
        }
      }
    }
    if {$choice eq ""} {
      break
    }
    lappend tried $choice
    lassign $choice net cell
    set cells [::offset_connect $iterm $sink $net $cell $leaf_at $label]
    set miss [::offset_miss $sink]
    dict set ::offset_estimate $cell [expr {$miss + $::offset_target - [dict get $::offset_taps $net]}]
    puts [format "OFFSET %s try %d on %s with %s, error %+.3f ns" $sink $attempt [$net getName] $cell $miss]
    if {abs($miss) <= $tolerance} {
      return $cells
    }
    lappend tries [list $net $cell $miss]
    ::offset_undo $iterm $cells
  }

  set best ""
  foreach try $tries {
    set miss [lindex $try 2]
    set rank [expr {$miss < 0 ? -$miss : 10.0 + $miss}]
    if {$best eq "" || $rank < $best_rank} {
      set best $try
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    error "no tap for $sink"
  }
  lassign $best net cell
  set cells [::offset_connect $iterm $sink $net $cell $leaf_at $label]
  set miss [::offset_miss $sink]
  set front [lindex $cells 0]
  for {set round 0} {$round < 6 && $miss < -$tolerance} {incr round} {
    set choice ""
    foreach trim $::env(CLOCK_OFFSET_TRIM_CELLS) {
      set name [get_full_name [insert_buffer -buffer_cell $trim -load_pins [get_pins $front/A] \
        -location $leaf_at -buffer_name accum_offset_trim_${label}_$round \
        -net_name accum_offset_trim_net_${label}_$round]]
      estimate_parasitics -placement
      set left [::offset_miss $sink]
      ::chain_undo $name
      estimate_parasitics -placement
      if {abs($left) < abs($miss) && ($choice eq "" || abs($left) < abs([lindex $choice 1]))} {
        set choice [list $trim $left]
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice trim miss
    set front [get_full_name [insert_buffer -buffer_cell $trim -load_pins [get_pins $front/A] \
      -location $leaf_at -buffer_name accum_offset_trim_${label}_$round \
      -net_name accum_offset_trim_net_${label}_$round]]
    lappend cells $front
    estimate_parasitics -placement
  }
  if {abs($miss) > $::env(CLOCK_OFFSET_LIMIT)} {
    error [format "no tap brings %s within %.2f ns of %.3f ns" $sink $::env(CLOCK_OFFSET_LIMIT) $::offset_target]
  }
  puts [format "OFFSET %s kept on %s with %s and %d trim cells, error %+.3f ns" \
    $sink [$net getName] $cell [expr {[llength $cells] - 2}] $miss]
  return $cells
}

set offset_cells {}
set index 0
foreach sink $::offset_sinks {
  dict set offset_cells $sink [::place_offset $sink $index]
  incr index
}

# Each pin is measured again once all are in place, and one that has moved
# beyond the tolerance is placed anew.
foreach sink $::offset_sinks {
  set miss [::offset_miss $sink]
  if {abs($miss) > $::env(CLOCK_OFFSET_TOLERANCE)} {
    puts [format "OFFSET %s moved to %+.3f ns, placed again" $sink $miss]
    lassign [split $sink /] inst_name pin_name
    ::offset_undo [[$block findInst $inst_name] findITerm $pin_name] [dict get $offset_cells $sink]
    estimate_parasitics -placement
    dict set offset_cells $sink [::place_offset $sink $index]
    incr index
  }
}
dict for {sink cells} $offset_cells {
  lappend ::schedule_cells {*}$cells
}

# ----------------------------------------------------------------------------
# Final balance
# ----------------------------------------------------------------------------

# The gate move and the SRAM taps shift the top's mean a little. Where the
# top now lags the partitions, the partition trunk waits once more, which
# leaves the ACC offsets as they are.
estimate_parasitics -placement
set lag [expr {[::clock_mean core_clk] - [::partition_registers $partition_pins $behind]}]
puts [format "BALANCE top registers %+.3f ns after the partitions" $lag]
if {$lag > $tolerance} {
  set branch_pins {}
  foreach iterm [::net_loads $::clock_root(core_clk)] {
    if {[string match core_clk_trunk_center* [[$iterm getInst] getName]]
        || [string match core_branch* [[$iterm getInst] getName]]} {
      lappend branch_pins [::pin_name $iterm]
    }
  }
  ::delay_chain core_branch_final $branch_pins [::center_of [$block findInst $::clock_mux(core_clk)]] \
    [list ::partition_registers $partition_pins $behind] [::clock_mean core_clk]
}

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# scan_clk reaches the partitions' smp_clk pins through the west mux and
# their core_clk pins through the south one. The earlier side is delayed
# until both arrive together, since the partition's shift constraints put
# one scan_clk edge on both pins. The core side is delayed on the scan
# input of its muxes only, which leaves the functional clocks alone.
# The core side aims one tolerance short of the smp_clk pins at placement.
# The capture FIFO's write pointer and data cross from smp_clk to core_clk
# with little hold to spare in shift, while the read pointer keeps about
# 1 ns, and routing and fill slow the longer core_clk trunk more than the
# smp_clk one, so that the routed core side can still end after them.
set smp_pins [lmap sink [dict get $::trunk_sinks smp_clk] {string cat [lindex $sink 0] /smp_clk}]
set shift_scene shift_$scene
set core_shift [::pins_mean $partition_pins $shift_scene scan_clk]
set smp_shift  [::pins_mean $smp_pins $shift_scene scan_clk]
puts [format "BALANCE shift: core_clk pins %.3f ns, smp_clk pins %.3f ns" $core_shift $smp_shift]
if {$smp_shift < $core_shift - $tolerance} {
  set mux [$block findInst $::clock_mux(smp_clk)]
  set root $::clock_root(smp_clk)
  ::delay_chain smp_shift [lmap iterm [::net_loads $root] {::pin_name $iterm}] [::center_of $mux] \
    [list ::pins_mean $smp_pins $shift_scene scan_clk] $core_shift
} elseif {$core_shift < $smp_shift - $tolerance} {
  set scan_pins {}
  foreach port {core_clk cfg_clk} {
    set mux [$block findInst $::clock_mux($port)]
    lappend scan_pins [$mux getName]/A1
  }
  ::delay_chain core_shift $scan_pins [::center_of $mux] \
    [list ::pins_mean $partition_pins $shift_scene scan_clk] [expr {$smp_shift - $tolerance}]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Repair leaves the trunks, chains and offset cells as they are
foreach name [concat $::trunk_cells $::schedule_cells] {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/X]]
}

# The offset pins and their plan are kept for the clock reports.
estimate_parasitics -placement
set mean [::clock_mean core_clk]
set record [open $::env(PCA_BUILD)/clock_offsets.txt w]
foreach sink $::offset_sinks {
  set arrival [::pin_arrival $sink $scene core_clk]
  puts [format "OFFSET %-48s %.3f ns, %.3f ns before the mean of %.3f ns" \
    $sink $arrival [expr {$mean - $arrival}] $mean]
  puts $record [list core_clk $sink $offset]
}
close $record
puts [format "BALANCE core_clk top %.3f ns, cfg_clk top %.3f ns, partition registers %.3f ns" \
  $mean [::clock_mean cfg_clk] [::partition_registers $partition_pins $behind]]
puts [format "BALANCE shift: core_clk pins %.3f ns, smp_clk pins %.3f ns" \
  [::pins_mean $partition_pins $shift_scene scan_clk] [::pins_mean $smp_pins $shift_scene scan_clk]]
