# ============================================================================
# read_views.tcl : read back the hand-off views of one level
# ============================================================================

foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}

# Netlist, parasitics and constraints
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_spef $::env(READ_SPEF)
read_sdc $::env(READ_SDC)
report_checks -path_delay min_max -format end -group_path_count 1

# Drivers without parasitics
# A driver with no load has no net in the SPEF (an unused input port, for
# one), so only a loaded driver without parasitics is an error.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
puts $listing
set unloaded 0
foreach line [split $listing \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  set loads 0
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads} {
    error "driver $name has $loads loads and no parasitics"
  }
  incr unloaded
}
puts "drivers without load or parasitics: $unloaded"

# The level's own views define a cell of the design's name, so they are
# read once the netlist is linked.
read_lef $::env(READ_ABSTRACT)
foreach lib $::env(READ_VIEWS) {
  read_liberty $lib
}
puts "read back: [llength $::env(READ_VIEWS)] timing views"
