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
