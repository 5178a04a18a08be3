# ============================================================================
# timing_modes.tcl : functional and scan shift modes after the tree
# ============================================================================

# Port budgets count from the mean register arrival, which the sign-off
# helper measures only once the tree is marked as built. The clocks that
# the SDC creates again are ideal until they are propagated once more.
set ::clock_tree_built 1
read_sdc -mode func $::env(PCA_SDC)
set_propagated_clock [all_clocks]

# Scan shift is timed in a mode of its own, because the func constraints
# hold scan_en low and leave its hold paths out. Its scenes must exist
# before its SDC is read, or the port budgets count from an ideal clock.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

# ----------------------------------------------------------------------------
# Output hold pad
# ----------------------------------------------------------------------------

# Flat timing counts the output budgets from the mean arrival over every
# register of the block, and the top alone from its own registers and the
# partitions' views. On the top's own scan outputs the two differed by
# 0.039 ns at the fast corner (run R26), so the flow pads their hold.
if {[info exists ::env(OUTPUT_HOLD_PAD_PORTS)] && $::env(OUTPUT_HOLD_PAD_PORTS) ne ""} {
  set pad_ports [get_ports $::env(OUTPUT_HOLD_PAD_PORTS)]
  foreach {mode clock} {func core_clk shift scan_clk} {
    set_mode $mode
    set_output_delay {*}[at_mean_arrival $clock] -min -$::env(OUTPUT_HOLD_PAD) $pad_ports
  }
  set_mode func
}
