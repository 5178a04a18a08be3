# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved stage
# ============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)

# The copy for the equivalence check leaves out ports that the RTL does not
# drive, such as the stitched scan outputs. Their nets stay as inner wires.
if {[info exists ::env(NETLIST_COPY)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(NETLIST_REMOVE) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
  write_verilog $::env(NETLIST_COPY)
}
