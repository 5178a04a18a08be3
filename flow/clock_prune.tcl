# ============================================================================
# clock_prune.tcl : buffers left without a load after the tree
# ============================================================================

# Moving sinks to scheduled taps can leave a leaf buffer whose net reaches
# no pin. Such buffers, and any buffer that only fed them, are removed
# before repair, since they cost power and area and time nothing.
set block [ord::get_db_block]
set removed 0

while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        lappend idle $inst
      }
    }
  }
  if {[llength $idle] == 0} {
    break
  }

  foreach inst $idle {
    puts "clock_prune: removing [$inst getName] ([[$inst getMaster] getName])"
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend nets $net
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "clock_prune: $removed buffers without a load removed"
