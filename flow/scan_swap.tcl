# ============================================================================
# scan_swap.tcl : every flip-flop to its mux-D scan twin
# ============================================================================

# This runs after the floorplan and before the power grid, because the
# kit's scan_replace crashes once the grid is built.
source $::env(PCA_ROOT)/flow/scan_map.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_df*" [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "SCAN swapped $swapped flip-flops, $left plain ones left"
if {$left > 0} {
  error "$left flip-flops have no scan twin"
}
