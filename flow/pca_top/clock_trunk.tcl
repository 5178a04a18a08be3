# ============================================================================
# clock_trunk.tcl : partition clock trunks by zero-skew merging
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ::trunk_res    $::env(TRUNK_WIRE_RES)
set ::trunk_cap    $::env(TRUNK_WIRE_CAP)
set ::trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set buffer_load    [get_property [lindex [get_lib_pins */$::env(TRUNK_BUFFER)/A] 0] capacitance]

source $::env(PCA_ROOT)/flow/pin_arrival.tcl

# ----------------------------------------------------------------------------
# Elmore delay and merging
# ----------------------------------------------------------------------------

# Elmore delay of a wire of the given length (um) into a load (pF), in ns
proc ::wire_delay {length load} {
  return [expr {$::trunk_res * $length * ($::trunk_cap * $length / 2.0 + $load)}]
}

# Tapping point on the wire of length L that joins subtree 1 to subtree 2,
# as a fraction of L from subtree 1, for equal Elmore delay to both
proc ::zero_skew_tap {delay1 load1 delay2 load2 length} {
  set a $::trunk_res
  set b $::trunk_cap
  return [expr {(($delay2 - $delay1) + $a * $length * ($load2 + $b * $length / 2.0)) \
    / ($a * $length * ($b * $length + $load1 + $load2))}]
}

# A subtree is a dict of its root point (um), the Elmore delay from that
# point to its sinks and the load that it puts there. Two subtrees are
# joined by a wire that runs along the column at x, and the merged root
# lies on that wire where both delays are equal.
proc ::merge {first second x} {
  set stub1 [expr {abs([dict get $first x] - $x)}]
  set stub2 [expr {abs([dict get $second x] - $x)}]
  set rise  [expr {abs([dict get $second y] - [dict get $first y])}]
  set length [expr {$stub1 + $rise + $stub2}]
  set fraction [::zero_skew_tap [dict get $first delay] [dict get $first load] \
    [dict get $second delay] [dict get $second load] $length]
  if {$fraction < 0.0 || $fraction > 1.0} {
    error [format "zero-skew tap at %.3f of the wire needs a longer wire on one side" $fraction]
  }
  set along [expr {min(max($fraction * $length - $stub1, 0.0), $rise)}]
  set direction [expr {[dict get $second y] >= [dict get $first y] ? 1.0 : -1.0}]
  set y [expr {[dict get $first y] + $direction * $along}]
  set delay [expr {[dict get $first delay] + [::wire_delay [expr {$fraction * $length}] [dict get $first load]]}]
  puts [format "TRUNK merge at %.2f %.2f, %.4f of %.1f um from the first subtree, %.4f ns below" \
    $x $y $fraction $length $delay]
  return [dict create x $x y $y delay $delay load 0.0 wire $length \
    children [list $first $second]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc ::trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set width [$::trunk_master getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $name
  return $output
}

# The buffer of a merged subtree drives both children, and a pin child
# is joined at the end of its wire.
proc ::build {tree name input} {
  set net [::trunk_buffer $name [dict get $tree x] [dict get $tree y] $input]
  set index 0
  foreach child [dict get $tree children] {
    if {[dict exists $child pin]} {
      [dict get $child pin] connect $net
    } else {
      ::build $child ${name}_$index $net
    }
    incr index
  }
}

# Repeaters at equal steps along a path of corner points (um), from the net
# that drives it. The net at the far end is returned.
proc ::trunk_path {name points input} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(0, int(ceil($length / $::env(TRUNK_SEGMENT))) - 1)}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set left [expr {$length * $step / ($count + 1.0)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $part} {
        set fraction [expr {$part > 0 ? $left / $part : 0.0}]
        break
      }
      set left [expr {$left - $part}]
    }
    set net [::trunk_buffer ${name}_$step [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

proc ::location_of {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

set ::trunk_cells {}

# ----------------------------------------------------------------------------
# Port trunks
# ----------------------------------------------------------------------------

foreach port {core_clk cfg_clk smp_clk} {
  set mux [$block findInst $::clock_mux($port)]
  unset_dont_touch [get_cells $::clock_mux($port)]
  foreach pin {A0 A1 S} {
    unset_dont_touch [get_nets [[[$mux findITerm $pin] getNet] getName]]
  }
}

# Each functional clock rises from its port buffer to its mux.
foreach port {core_clk cfg_clk smp_clk} {
  set mux [$block findInst $::clock_mux($port)]
  set input [$mux findITerm A0]
  set net [$input getNet]
  lassign [::location_of $::port_buffer($port)] x0 y0
  lassign [::location_of $::clock_mux($port)] x1 y1
  $input disconnect
  $input connect [::trunk_path ${port}_rise [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] $net]
}

# scan_clk takes the same channel to mid-height, where it feeds the muxes
# of core_clk and cfg_clk, and runs on west along the middle channel to the
# mux of smp_clk. The buffers and inverter pairs that placement gave the old
# wire are removed.
set scan_inputs {}
foreach port {core_clk cfg_clk smp_clk} {
  set input [[$block findInst $::clock_mux($port)] findITerm A1]
  dict set scan_inputs $port $input
  $input disconnect
}
proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::remove_dead {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      error "scan_clk drives [$inst getName], which is no buffer or inverter"
    }
    set output [::output_net $inst]
    if {$output ne "NULL"} {
      ::remove_dead $output
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}
set scan_root [::output_net [$block findInst $::port_buffer(scan_clk)]]
::remove_dead $scan_root

lassign [::location_of $::port_buffer(scan_clk)] x0 y0
set junction [::trunk_path scan_clk_rise \
  [list [list $x0 $y0] [list $::trunk_x $y0] [list $::trunk_x $::trunk_y]] $scan_root]
[dict get $scan_inputs core_clk] connect $junction
[dict get $scan_inputs cfg_clk] connect $junction
lassign [::location_of $::clock_mux(smp_clk)] x1 y1
set west [::trunk_path scan_clk_west [list [list $::trunk_x $::trunk_y] [list $x1 $::trunk_y]] $junction]
[dict get $scan_inputs smp_clk] connect $west

# Each mux drives one strong root buffer beside it, which takes the trees,
# the trunks and any tap that the schedule moves there.
foreach port {core_clk cfg_clk smp_clk} {
  set output [[[$block findInst $::clock_mux($port)] findITerm X] getNet]
  set buffer [insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net [get_nets [$output getName]] \
    -location [::location_of $::clock_mux($port)] -buffer_name ${port}_root -net_name ${port}_root_net]
  set name [get_full_name $buffer]
  lappend ::trunk_cells $name
  set ::clock_root($port) [::output_net [$block findInst $name]]
}

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------

# The column of the core_clk trunk is the channel between the partition
# column and the east strip. smp_clk runs in the sample band west of the
# partitions.
set columns [dict create core_clk $::trunk_x \
  smp_clk [expr {double([$core xMin]) / $dbu + $::env(SAMPLE_BAND) / 2.0}]]

foreach {pin port} {core_clk core_clk smp_clk smp_clk} {
  set x [dict get $columns $pin]
  set load [get_property [lindex [get_lib_pins */$::env(PARTITION_MASTER)/$pin] 0] capacitance]

  set leaves {}
  foreach sink [dict get $::trunk_sinks $pin] {
    lassign $sink inst_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    lappend leaves [dict create x [expr {double([$box xCenter]) / $dbu}] \
      y [expr {double([$box yCenter]) / $dbu}] delay 0.0 load $load pin $iterm]
  }
  set leaves [lsort -real -command {apply {{a b} {
    expr {[dict get $a y] < [dict get $b y] ? -1 : [dict get $a y] > [dict get $b y]}}}} $leaves]
  if {[llength $leaves] != 4} {
    error "$pin trunk: [llength $leaves] partition pins, 4 expected"
  }

  # Neighbours first, then the two pairs. Each branch buffer adds its own
  # input as the load of the level above.
  set branches {}
  foreach {first second} $leaves {
    set branch [::merge $first $second $x]
    dict set branch load $buffer_load
    lappend branches $branch
  }
  set tree [::merge {*}$branches $x]

  set root $::clock_root($port)
  ::build $tree ${pin}_trunk_center $root
  set ::trunk_center($pin) [$block findNet ${pin}_trunk_center_net]
}

puts "TRUNK [llength $::trunk_cells] trunk buffers placed"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set scene $::env(BALANCE_SCENE)
foreach pin {core_clk smp_clk} {
  set times {}
  foreach sink [dict get $::trunk_sinks $pin] {
    lassign $sink inst_name
    set arrival [::pin_arrival $inst_name/$pin $scene $pin]
    lappend times $arrival
    puts [format "TRUNK %-12s %-9s %.3f ns at %s" $inst_name $pin $arrival $scene]
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set ::trunk_mean($pin) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "TRUNK %s pins spread %.3f ns, mean %.3f ns" $pin $spread $::trunk_mean($pin)]
  if {$spread > $::env(TRUNK_PIN_SPREAD)} {
    error [format "%s partition pins spread %.3f ns, over %.3f ns" $pin $spread $::env(TRUNK_PIN_SPREAD)]
  }
}
