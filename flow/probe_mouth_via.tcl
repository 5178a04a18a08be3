# ============================================================================
# probe_mouth_via.tcl : a supply via put into a channel mouth
# ============================================================================

read_db $::env(PROBE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The gap beside the lowest channel
set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $partitions]
set x [expr {[[lindex $partitions 0] xMax] + round($::env(PARTITION_GAP) * $dbu / 2)}]
set y [expr {([[lindex $partitions 0] yMax] + [[lindex $partitions 1] yMin]) / 2}]

# A copy of the grid's first Metal1 via, on VDD at the mouth
set net [$block findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
      set via [$box getBlockVia]
      break
    }
  }
  if {[info exists via]} {
    break
  }
}
odb::dbSBox_create $swire $via $x $y STRIPE
puts [format "PROBE VDD via at %.2f %.2f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
write_db $::env(PROBE_OUT)
