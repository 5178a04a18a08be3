# ============================================================================
# spare_keep.tcl : spare flip-flops kept once the tree is built
# ============================================================================

# The tree builder stops on a dont_touch sink, and hold repair
# after it may still pad a spare's scan input, so the flip-flops are held
# only from here on.
source $::env(PCA_ROOT)/flow/scan_map.tcl

set twins [dict values $::scan_twin]
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] in $twins} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "no spare flip-flop found"
}
puts "SPARE $kept flip-flops kept from resizing, buffering and removal"
