# ============================================================================
# probe_idle_buffer.tcl : a routed database with one idle buffer, for the
# routed check's own test
# ============================================================================

# Copies the routed database and disconnects the output of its first
# buffer that is not a spare cell, so that the buffer drives no pin. The
# routed check (check_routed.tcl) must fail on the copy and name the
# buffer; 'make probe-routed-check' runs both.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set probe ""
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]
      || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      set probe [$inst getName]
      break
    }
  }
  if {$probe ne ""} {
    break
  }
}
if {$probe eq ""} {
  puts "probe_idle_buffer: no buffer to disconnect"
  exit 1
}
puts "probe_idle_buffer: output of $probe disconnected"
set stream [open $::env(PROBE_NAME) w]
puts $stream $probe
close $stream
write_db $::env(PROBE_OUT)
