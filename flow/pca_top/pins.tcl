# ============================================================================
# pins.tcl : top pins from the pin plan, after the column and banks
# ============================================================================

# The sample pins face the partitions' own pins, so the column and banks are
# placed here, ahead of the pins.
source $::env(PCA_ROOT)/flow/pca_top/macros.tcl

source $::env(PCA_ROOT)/flow/pin_plan.tcl
place_pin_plan $::env(PIN_PLAN)

# ----------------------------------------------------------------------------
# Sample pins
# ----------------------------------------------------------------------------

# Each sample pin must face the partition pin that it feeds, or the capture
# block's wires could not cross the west margin straight. The partition's
# port also holds its wire, so its shape on the west edge is the one taken.
set block [ord::get_db_block]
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
    set partition_y ""
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] == 0} {
          set partition_y [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
    set bpin [lindex [[$block findBTerm ch${index}_$pin] getBPins] 0]
    set box  [$bpin getBBox]
    if {$partition_y eq "" || ([$box yMin] + [$box yMax]) / 2 != $partition_y} {
      error "pin ch${index}_$pin does not face partition pin $pin of [$inst getName]"
    }
  }
}
