# ============================================================================
# fill_extraction.tcl : metal fill as the extraction sees it
# ============================================================================

# The extraction counts the floating fill of the database by default
# (FILL_EXTRACTION=keep). For the comparison before and after fill, the
# fill can be removed in this session (remove), or turned into grounded
# metal (ground), which bounds the capacitance that fill adds from above.
set fill_mode  [expr {[info exists ::env(FILL_EXTRACTION)] ? $::env(FILL_EXTRACTION) : "keep"}]
set fill_block [ord::get_db_block]
set fill_count [llength [$fill_block getFills]]
switch -- $fill_mode {
  keep {}
  remove {
    foreach fill [$fill_block getFills] {
      odb::dbFill_destroy $fill
    }
  }
  ground {
    set fill_ground [$fill_block findNet VSS]
    if {$fill_ground eq "NULL"} {
      error "fill extraction: no VSS net in [$fill_block getName]"
    }
    set fill_wire [odb::dbSWire_create $fill_ground ROUTED]
    foreach fill [$fill_block getFills] {
      set rect [$fill getRect]
      odb::dbSBox_create $fill_wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
      odb::dbFill_destroy $fill
    }
  }
  default {
    error "fill extraction: FILL_EXTRACTION is '$fill_mode', not keep, remove or ground"
  }
}
puts "FILL extraction $fill_mode, $fill_count shapes"
