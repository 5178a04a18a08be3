# ============================================================================
# post_grt.tcl : repeaters on long wires into output port buffers
# ============================================================================

# A top scan chain ends near the AXI registers, 1.9 mm from its port buffer
# on the south edge. Timing repair left that wire behind a small inverter,
# and after extraction its slew at the port buffer was 3.2 ns (run R9),
# which the global-route estimate did not show. Each such wire from a cell
# of the top gets a repeater at its middle. Wires from partition pins are
# left alone, since the partitions drive them with buffers built for them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] == 0} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
    continue
  }
  set from [[$driver getInst] getBBox]
  set to   [$inst getBBox]
  set length [expr {double(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $dbu}]
  if {$length < $::env(PORT_REPEATER_LENGTH)} {
    continue
  }
  set middle [list [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $dbu}] \
                   [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $dbu}]]
  # Port buffers are kept from repair, which also bars a new driver
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_pins [$inst getName]/A] \
    -location $middle -buffer_name port_repeater_$repeaters -net_name port_repeater_net_$repeaters
  $inst setDoNotTouch $kept
  puts [format "REPEATER %s %.0f um, at %.1f %.1f" [$net getName] $length {*}$middle]
  incr repeaters
}
puts "REPEATER $repeaters wires into output port buffers"

# An output port that repair left on a cell far from its pin, with no port
# buffer, gets its repeater too: the partition's scan_out pins on its east
# edge reached the south ports of u_channel0 through 2.6 mm behind one
# buffer, with a slew of 3.9 ns at the port.
set direct 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
    continue
  }
  set from [[$driver getInst] getBBox]
  set to   [$bterm getBBox]
  set length [expr {double(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $dbu}]
  if {$length < $::env(PORT_REPEATER_LENGTH)} {
    continue
  }
  set middle [list [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $dbu}] \
                   [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $dbu}]]
  set kept [[$driver getInst] isDoNotTouch]
  [$driver getInst] setDoNotTouch 0
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] -location $middle \
    -buffer_name port_repeater_$repeaters -net_name port_repeater_net_$repeaters
  [$driver getInst] setDoNotTouch $kept
  puts [format "REPEATER %s %.0f um to its port, at %.1f %.1f" [$net getName] $length {*}$middle]
  incr repeaters
  incr direct
}
puts "REPEATER $direct wires straight into output ports"

# Setup repair can leave a rebuffer far from some of its loads, which no
# later design repair sees: the scan input of u_axi_regs.axi_rdata[8] sat
# 2.6 mm from its rebuffer, estimated at 0.82 ns of slew and extracted at
# 4.24 ns against the 2.507 ns limit (release 1.6, first sign-off). Loads
# of a top cell farther than LOAD_REPEATER_LENGTH get one repeater a net,
# halfway to their centre. Partition pins and clocks are left alone.
set far_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  set from [[$driver getInst] getBBox]
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$load getMaster] getType] ne "CORE"} {
      continue
    }
    set to [$load getBBox]
    set length [expr {double(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $dbu}]
    if {$length >= $::env(LOAD_REPEATER_LENGTH)} {
      lappend pins [$load getName]/[[$iterm getMTerm] getName]
      set x [expr {$x + [$to xCenter]}]
      set y [expr {$y + [$to yCenter]}]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set count [llength $pins]
  set middle [list [expr {([$from xCenter] + $x / $count) / 2.0 / $dbu}] \
                   [expr {([$from yCenter] + $y / $count) / 2.0 / $dbu}]]
  set kept [[$driver getInst] isDoNotTouch]
  [$driver getInst] setDoNotTouch 0
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_pins $pins] -location $middle \
    -buffer_name load_repeater_$far_loads -net_name load_repeater_net_$far_loads
  [$driver getInst] setDoNotTouch $kept
  puts [format "REPEATER %s: %d loads beyond %.0f um, at %.1f %.1f" [$net getName] $count \
    $::env(LOAD_REPEATER_LENGTH) {*}$middle]
  incr far_loads
}
puts "REPEATER $far_loads nets with far loads"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeaters.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------

# The top repairs hold only after global routing, so its spare flip-flops
# are kept from then on. Kept after the tree, their scan outputs into the
# next flop of the chain got no hold cells and missed by 6 ps in flat timing.
source $::env(PCA_ROOT)/flow/spare_keep.tcl
