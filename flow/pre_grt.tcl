# ============================================================================
# pre_grt.tcl : modes, port and SRAM read buffers, input diodes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

# The stage reads the functional SDC alone, so the shift mode is added
# again for the repairs that follow global routing.
source $::env(PCA_ROOT)/flow/timing_modes.tcl

# Hold repair may leave a delay cell at a port, which serves as its buffer
proc ::pre_grt_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc ::pre_grt_center {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The placed partition can come out with a port that drives logic directly
# (scan_in[3] once), which leaves the top's wire on a partition gate. Every
# signal port without a buffer gets one, kept from later repairs.
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set net [$bterm getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" && ![::pre_grt_is_buffer $inst]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -location [::pre_grt_center [lindex [$bterm getBPins] 0]] \
    -buffer_name port_buffer_$added -net_name port_net_$added]
  set_dont_touch [get_cells [get_full_name $buffer]]
  incr added
}
puts "PORTS $added ports buffered again"

# ----------------------------------------------------------------------------
# SRAM read buffers
# ----------------------------------------------------------------------------

# Where the placer leaves a read data register far from its SRAM pin, the
# wire loads the macro output beyond its capacitance limit at sign-off,
# which extracts 12% more than the flow's estimate. Such a net gets a
# buffer beside the pin.
set reach [expr {$::env(SRAM_OUTPUT_REACH) * $dbu}]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  # At the top the partitions are blocks too, but their outputs lie on
  # edges with no rows beside them, so they are left to the top's repair
  if {[info exists ::env(PARTITION_MASTER)] && [[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set far 0
    foreach load [$net getITerms] {
      set box [$load getBBox]
      set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      set far [expr {max($far, $distance)}]
    }
    if {$far <= $reach} {
      continue
    }
    lassign [::pre_grt_center $iterm] x y
    set core [$block getCoreArea]
    set side [expr {[$pin yCenter] > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1}]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_OUTPUT_BUFFER) -net [get_nets [$net getName]] \
      -location [list $x [expr {$y + $side * 8.0}]] \
      -buffer_name sram_read_buffer_$added -net_name sram_read_net_$added]
    set_dont_touch [get_cells [get_full_name $buffer]]
    incr added
  }
}
puts "SRAM $added read data nets buffered beside their pins"

# ----------------------------------------------------------------------------
# Input antenna diodes
# ----------------------------------------------------------------------------

# The abstract of the partition carries no antenna values, so the top's long
# wires into an input can break the antenna rule at the gate behind it
# while the top's check passes. Every input therefore gets a diode beside
# the first cell that it drives.
set diode  [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set inst [odb::dbInst_create $block $diode port_diode_$diodes]
    lassign [$sink getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $::env(PORT_DIODE_PIN)] connect $net
    incr diodes
  }
}
puts "DIODES $diodes antenna diodes on the partition's inputs"

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose
