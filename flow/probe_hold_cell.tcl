# ============================================================================
# probe_hold_cell.tcl : top netlist with one hold delay cell bypassed
# ============================================================================

# Times the flat design at the fast corner, takes the top's delay cell from
# hold repair whose bypass leaves the least hold slack, and writes a copy
# of the top's netlist without that cell. The
# flat hold gate must fail on the copy; 'make probe-flat-hold-gate' runs both.
set copies [split $::env(PROBE_COPIES)]

foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROBE_PARTITION_NETLIST)
read_verilog $::env(PROBE_TOP_NETLIST)
link_design -no_black_boxes pca_top

read_spef $::env(PROBE_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PROBE_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

# Hold delay cells with the least slack
set candidates {}
foreach inst [get_cells -quiet hold*] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp $::env(PROBE_HOLD_NAMES) $name] || ![string match sg13g2_dlygate* $master]} {
    continue
  }
  set slack [get_property [get_pins $name/X] slack_min]
  if {[string is double -strict $slack]} {
    lappend candidates [list $name $master $slack]
  }
}
if {[llength $candidates] == 0} {
  puts "probe_hold_cell: no hold delay cell with a hold slack in pca_top"
  exit 1
}

# Each of the first candidates is taken out, its loads moved to its input
# net, and put back, and the one that leaves the least slack is kept.
proc ::move_loads {from to pins} {
  foreach pin $pins {
    disconnect_pin $from $pin
    connect_pin $to $pin
  }
}

set swapped 1e9
foreach candidate [lrange [lsort -real -index 2 $candidates] 0 [expr {$::env(PROBE_CANDIDATES) - 1}]] {
  lassign $candidate name master slack
  set input  [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/X]]
  if {[llength [get_ports -quiet [get_full_name $output]]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects $output] {get_full_name $pin}] $name/X]
  ::move_loads $output $input $loads
  set after [tcl::mathfunc::min {*}[lmap pin $loads {get_property [get_pins $pin] slack_min}]]
  ::move_loads $input $output $loads
  if {$after < $swapped} {
    set swapped $after
    lassign $candidate chosen chosen_master least
    set chosen_loads $loads
  }
}
if {$swapped == 1e9} {
  puts "probe_hold_cell: no hold delay cell that drives only cells"
  exit 1
}
puts [format "probe_hold_cell: %s (%s), hold slack %.3f ns at its output, %.3f ns bypassed" \
  $chosen $chosen_master $least $swapped]
if {$swapped >= $::env(PROBE_HOLD_MIN)} {
  puts "probe_hold_cell: no bypass takes a path below $::env(PROBE_HOLD_MIN) ns"
  exit 1
}

# Netlist copy
# The cell's two lines are dropped and its output net is renamed to its
# input net at every other pin.
set stream [open $::env(PROBE_TOP_NETLIST)]
set netlist [read $stream]
close $stream
set instance "\n\\s*$chosen_master $chosen \\(\\.A\\((\[^)\]+)\\),\\s*\\.X\\((\[^)\]+)\\)\\);"
if {![regexp -indices $instance $netlist span input_span output_span]} {
  puts "probe_hold_cell: no instance $chosen in $::env(PROBE_TOP_NETLIST)"
  exit 1
}
set input_text  [string range $netlist {*}$input_span]
set output_text [string range $netlist {*}$output_span]
set netlist [string replace $netlist [lindex $span 0] [lindex $span 1]]
set before $netlist
set netlist [string map [list "($output_text)" "($input_text)"] $netlist]
if {$netlist eq $before} {
  puts "probe_hold_cell: no pin on $output_text in $::env(PROBE_TOP_NETLIST)"
  exit 1
}
set stream [open $::env(PROBE_OUT) w]
puts -nonewline $stream $netlist
close $stream
set stream [open $::env(PROBE_NAME) w]
puts $stream [format "%s %s %.3f" $chosen $chosen_master $swapped]
close $stream
set stream [open $::env(PROBE_LOADS) w]
puts $stream [join $chosen_loads \n]
close $stream
