# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================

lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $env(NUM_CORES)

# The macro view goes last, because the first Liberty sets the units.
read_liberty $env(STDCELL_LIB)
read_liberty $env(SRAM_LIB)
read_lef $env(TECH_LEF)

set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL for the sign-off RTL check and the
# equivalence check, so none is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Every module keeps its cells grouped for the unit report, while logic is
# still optimised across the borders. Synchronizers keep hard borders so
# that the scan stitcher can find their first stages.
set_keep_hierarchy -all -across
set_keep_hierarchy pca_sync* pca_reset_sync*

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

set read_args [list -top $level]
foreach box $env(BLACKBOXES) {
  lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$rtl_files
link_design

# Synchronizer first stages
set sync_file [open $out_dir/sync_first.txt w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1"] {
  set path [string map {/ .} [get_full_name $cell]]
  switch -glob -- [get_property $cell ref_name] {
    pca_sync*       { puts $sync_file "$path.stage\[0\]" }
    pca_reset_sync* { puts $sync_file "$path.chain\[0\]" }
  }
}
close $sync_file

# The constraints source the sign-off command's SDC helpers.
read_sdc -read_dir $env(SDC_HELPER_DIR) $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it
# is.
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/synth.v

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

set units {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  set ref [get_property $cell ref_name]
  switch -glob -- $ref {
    RM_IHPSG13_*  { set kind macros }
    sg13g2_*df*   { set kind flops }
    sg13g2_dl[hl]* { set kind latches }
    sg13g2_*lgcp* { set kind gates }
    default {
      set kind logic
      if {[lsearch $env(BLACKBOXES) $ref] >= 0} {
        set kind macros
      }
    }
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {flops 0 latches 0 gates 0 logic 0 macros 0 area 0.0}
  }
  dict set units $unit $kind [expr {[dict get $units $unit $kind] + 1}]
  if {$kind ne "macros"} {
    dict set units $unit area [expr {[dict get $units $unit area] + [get_property $cell area]}]
  }
}

set report [open $out_dir/synth_cells.rpt w]
set line [format "%-24s %8s %8s %8s %8s %7s %12s" unit flops latches gates logic macros area_um2]
puts $report $line
set total {flops 0 latches 0 gates 0 logic 0 macros 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $report [format "%-24s %8d %8d %8d %8d %7d %12.1f" $unit \
    [dict get $row flops] [dict get $row latches] [dict get $row gates] \
    [dict get $row logic] [dict get $row macros] [dict get $row area]]
  foreach key [dict keys $total] {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts $report [format "%-24s %8d %8d %8d %8d %7d %12.1f" $level \
  [dict get $total flops] [dict get $total latches] [dict get $total gates] \
  [dict get $total logic] [dict get $total macros] [dict get $total area]]
close $report
