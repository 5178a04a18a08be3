# ============================================================================
# pre_cts.tcl : clock muxes placed, own trunk sinks taken off
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc ::port_load {block port} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "clock port $port drives [llength $loads] pins, one clock mux expected"
  }
  return [[lindex $loads 0] getInst]
}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# The muxes of core_clk and cfg_clk sit side by side in the channel between
# the partition column and the east strip, at mid-height, where the top's
# trees and the core_clk trunk to the partitions start. smp_clk enters at
# the middle channel of the partition column, and its mux stands in the
# sample band west of it.
# Every clock port gets a buffer beside it, and the wires from the ports to
# the muxes get their repeaters after the tree.
set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  }
}
set ::trunk_x [expr {double($partition_east) / $dbu + $::env(PARTITION_GAP) / 2.0}]
set ::trunk_y [expr {double([[[lindex [[$block findBTerm smp_clk] getBPins] 0] getBBox] yCenter]) / $dbu}]
set mux_at [dict create \
  core_clk [list [expr {$::trunk_x - 6.0}] $::trunk_y] \
  cfg_clk  [list [expr {$::trunk_x + 6.0}] $::trunk_y] \
  smp_clk  [list [expr {double([$core xMin]) / $dbu}] $::trunk_y]]

foreach port {core_clk cfg_clk smp_clk} {
  set mux [::port_load $block $port]
  set ::clock_mux($port) [$mux getName]
  lassign [dict get $mux_at $port] x y
  $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $mux setPlacementStatus PLACED
  puts [format "CLOCK %s mux %s at %.2f %.2f" $port [$mux getName] $x $y]
}

# The row nearest a point, since the partition column leaves none along
# most of the west and south edges
set ::row_boxes [lmap row [$block getRows] {$row getBBox}]
proc ::nearest_row_point {x y} {
  set best ""
  foreach box $::row_boxes {
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 10000)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

foreach port {core_clk cfg_clk smp_clk scan_clk} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lassign [::nearest_row_point [$pin xCenter] [$pin yCenter]] x y
  set at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) \
    -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
    -location $at -buffer_name ${port}_port_buffer -net_name ${port}_port_net]
  set ::port_buffer($port) [get_full_name $buffer]
  set_dont_touch $buffer
  puts [format "CLOCK %s port buffer %s at %.2f %.2f" $port $::port_buffer($port) {*}$at]
}

# The tree builder would clone the muxes and buffer their inputs as if they
# were clock gates, so they and their input nets are kept from it until the
# trunks replace those nets.
foreach port {core_clk cfg_clk smp_clk} {
  set mux [$block findInst $::clock_mux($port)]
  set_dont_touch [get_cells $::clock_mux($port)]
  foreach pin {A0 A1 S} {
    set_dont_touch [get_nets [[[$mux findITerm $pin] getNet] getName]]
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partitions get their own trunks after the tree, so their pins leave
# the clock nets here and the tree builder sees the top's registers only.
set ::trunk_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  foreach pin {core_clk smp_clk} {
    set iterm [$inst findITerm $pin]
    dict lappend ::trunk_sinks $pin [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
dict for {pin sinks} $::trunk_sinks {
  puts "CLOCK [llength $sinks] partition $pin pins taken off for the trunk"
}

# ----------------------------------------------------------------------------
# Scheduled offset pins
# ----------------------------------------------------------------------------

# The tree builder ignores latencies set on pins, so the ACC pins leave
# their gated net here and are fed from an earlier tap after the tree.
set ::offset_sinks {}
set ::offset_net ""
foreach pattern $::env(CLOCK_OFFSET_PINS) {
  lassign [split $pattern /] inst_pattern pin_name
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$::offset_net ne "" && [$net getName] ne $::offset_net} {
      error "[$inst getName]/$pin_name is on [$net getName], not on $::offset_net"
    }
    set ::offset_net [$net getName]
    $iterm disconnect
    lappend ::offset_sinks [$inst getName]/$pin_name
  }
}
if {[llength $::offset_sinks] == 0} {
  error "no pin matches CLOCK_OFFSET_PINS $::env(CLOCK_OFFSET_PINS)"
}
puts "OFFSET [llength $::offset_sinks] pins taken off $::offset_net for the tree"
