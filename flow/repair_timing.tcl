# ============================================================================
# repair_timing.tcl : setup repair of the legal placement
# ============================================================================

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------

# Setup repair can string long chains of rebuffer cells along a side path
# and then stall on them. Where setup still fails, buffers that stand in such
# a chain are removed by name and the repair runs once more. remove_buffers
# without names strips every buffer of the design, the clock tree too, so it
# is never called with an empty list.
proc rebuffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set source [$driver getInst]
          if {[string match rebuffer* [$source getName]]
              && [string match $::env(REPAIR_BUFFER_CELLS) [[$source getMaster] getName]]} {
            return $source
          }
        }
      }
    }
  }
  return ""
}

set chained {}
if {[sta::worst_slack -max] < 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]
        || ![string match $::env(REPAIR_BUFFER_CELLS) [[$inst getMaster] getName]]} {
      continue
    }
    set run [list $inst]
    while {[set driver [rebuffer_driver [lindex $run end]]] ne ""} {
      lappend run $driver
    }
    if {[llength $run] >= $::env(REPAIR_CHAIN_LENGTH)} {
      foreach member $run {
        dict set chained [$member getName] 1
      }
    }
  }
}
puts "REPAIR [dict size $chained] buffers in rebuffer chains of $::env(REPAIR_CHAIN_LENGTH) or more[expr {[dict size $chained] ? ", such as [lindex [dict keys $chained] 0]" : ""}]"

if {[dict size $chained] > 0} {
  remove_buffers {*}[dict keys $chained]
  repair_design
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
  report_worst_slack -max
}

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
