# ============================================================================
# pins.tcl : top pins by edge, sample pins opposite their partitions
# ============================================================================

# The sample pins follow the partitions' own pins, so the column and banks
# are placed here, ahead of the pins.
source $::env(PCA_ROOT)/flow/pca_top/macros.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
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
# Sample pins
# ----------------------------------------------------------------------------

# Each top sample pin sits at the height of the partition pin that it feeds,
# so the wire across the die margin stays straight.
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> index
  set origin_y [[$inst getBBox] yMin]
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if {![string match smp_* $pin] || $pin in {smp_clk smp_rst_n}} {
      continue
    }
    # The port also holds the wire that leaves the pin inside the partition,
    # so the height is that of the shape on the partition's west edge.
    set box ""
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] == 0} {
          set box $shape
        }
      }
    }
    if {$box eq ""} {
      error "partition pin $pin has no shape on the west edge"
    }
    set y [expr {double($origin_y + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
    place_pin -pin_name ch${index}_$pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    lappend placed ch${index}_$pin
  }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk and cfg_clk enter in the channel between the partition column
# and the east strip, where the trunk rises to mid-height. smp_clk enters at
# mid-height of the west edge.
set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  }
}
set trunk_x [expr {double($partition_east) / $dbu + $::env(PARTITION_GAP) / 2.0}]
place_pin -pin_name core_clk -layer Metal2 -location [list $trunk_x 0] -force_to_die_boundary
place_pin -pin_name cfg_clk  -layer Metal2 -location [list [expr {$trunk_x + 4.8}] 0] -force_to_die_boundary
place_pin -pin_name smp_clk  -layer Metal3 -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary
lappend placed core_clk cfg_clk smp_clk

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Result pins stay north of the bank stack, beside the report unit.
set bank_top 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set result_low [expr {double($bank_top) / $dbu + 10.0}]

foreach side {west north east south} {
  dict set edge_pins $side [lmap name [dict get $edge_pins $side] {
    expr {$name in $placed ? [continue] : $name}
  }]
}

set_io_pin_constraint -pin_names [dict get $edge_pins west]  -region left:*
# The register file sits at the north end of the east strip, so the AXI
# pins stay above the strip and off the partition column.
set strip_west [expr {double($partition_east) / $dbu + $::env(PARTITION_GAP)}]
set_io_pin_constraint -pin_names [dict get $edge_pins north] -region top:$strip_west-$die_width
set_io_pin_constraint -pin_names [dict get $edge_pins east]  -region right:$result_low-$die_height
# South pins stay east of the partition column. Under it they would reach
# the partitions' scan pins only through the west margin, which the sample
# wires already fill.
set_io_pin_constraint -pin_names [dict get $edge_pins south] -region bottom:$strip_west-$die_width

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84
