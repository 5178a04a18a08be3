# ============================================================================
# pins.tcl : channel partition pins by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

set sides [list \
  west  $::env(PINS_WEST) \
  east  $::env(PINS_EAST) \
  south $::env(PINS_SOUTH) \
  north $::env(PINS_NORTH)]

set edge_pins {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found 0
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend edge_pins $side $name
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "pin $name has no edge"
  }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The top's H-tree reaches every partition at the centre of its east edge.
place_pin -pin_name core_clk -layer Metal3 -location [list $die_width [expr {$die_height / 2.0}]] \
  -force_to_die_boundary
place_pin -pin_name smp_clk -layer Metal3 -location [list 0 [expr {$die_height / 2.0}]] \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# East pins stay within the corridor between the SRAM rows, where the
# column path leaves the partition.
set sram_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set sram_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  }
}
set core [$block getCoreArea]
set corridor_low  [expr {double([$core yMin]) / $dbu + $sram_height + $::env(ROW_HALO_Y)}]
set corridor_high [expr {double([$core yMax]) / $dbu - $sram_height - $::env(ROW_HALO_Y)}]

set west  [lsearch -all -inline -not -exact [dict get $edge_pins west] smp_clk]
set east  [lsearch -all -inline -not -exact [dict get $edge_pins east] core_clk]
set south [dict get $edge_pins south]

set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $west  -group -order
set_io_pin_constraint -pin_names $east  -region right:$corridor_low-$corridor_high
if {[llength $south] > 0} {
  set_io_pin_constraint -pin_names $south -region bottom:*
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84
