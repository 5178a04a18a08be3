# ============================================================================
# eco_route.tcl : metal-only logic change on spare cells
# ============================================================================

read_db $::env(ECO_DB)
source $::env(ECO_CHANGE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc kind_of {master} {
  regsub {^sg13g2_} [regsub {_[0-9]+$} $master {}] {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_tie {net} {
  set driver [driver_of $net]
  expr {$driver ne "" && [string match *tie* [[$driver getMaster] getName]]}
}

# Copies of a net behind buffers, the net itself first
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies] && [llength $copies] < 2000} {incr index} {
    foreach iterm [sinks_of [lindex $copies $index]] {
      set inst [$iterm getInst]
      if {![string match *_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A combinational spare is free while its output drives nothing, and a
# spare flip-flop while its D is still tied.
set free {}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_SPARES) [$inst getName]]} {
    continue
  }
  set kind [kind_of [[$inst getMaster] getName]]
  if {[string match tie* $kind]} {
    continue
  }
  if {[string match *dfrbp* $kind]} {
    set net [[$inst findITerm D] getNet]
    set unused [expr {$net eq "NULL" || [is_tie $net]}]
  } else {
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [sinks_of [$iterm getNet]]] > 0} {
        set unused 0
      }
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}
foreach kind [lsort [dict keys $free]] {
  puts "eco: [llength [dict get $free $kind]] free spare $kind"
}

# ----------------------------------------------------------------------------
# Nets of the released layout
# ----------------------------------------------------------------------------

# Each pin that the change moves is read before anything is reconnected.
set pin_nets {}
foreach row $eco_moved {
  lassign $row name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the layout has no instance $name"
  }
  dict set pin_nets "$name $pin" [[$inst findITerm $pin] getNet]
}
foreach row $eco_gates {
  foreach {pin word} [lindex $row 3] {
    if {[string match pin:* $word]} {
      lassign [string range $word 4 end] name from
      dict set pin_nets "$name $from" [[[$block findInst $name] findITerm $from] getNet]
    }
  }
}

# The change is placed around the registers whose pins it moves.
set points {}
foreach row $eco_moved {
  lappend points [centre_of [$block findInst [lindex $row 0]]]
}
if {[llength $points] == 0} {
  foreach row $eco_registers {
    foreach {pin word} [lindex $row 2] {
      if {[string match old:* $word]} {
        set net [$block findNet [lindex [string range $word 4 end] 0]]
        if {$net ne "NULL" && [driver_of $net] ne "" && [llength [sinks_of $net]] < 20} {
          lappend points [centre_of [driver_of $net]]
        }
      }
    }
  }
}
set x 0
set y 0
foreach point $points {
  incr x [lindex $point 0]
  incr y [lindex $point 1]
}
set target [list [expr {$x / max(1, [llength $points])}] [expr {$y / max(1, [llength $points])}]]

proc take_spare {kind target} {
  global free
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "eco: no free spare $kind left"
  }
  set best ""
  foreach inst [dict get $free $kind] {
    set gap [distance [centre_of $inst] $target]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return $best
}

# ----------------------------------------------------------------------------
# Spares for the change
# ----------------------------------------------------------------------------

set used {}
set register_spare {}
foreach row $eco_registers {
  lassign $row name cell pins
  set kind [kind_of $cell]
  set spare_kind [expr {[dict exists $free s$kind] ? "s$kind" : $kind}]
  set spare [take_spare $spare_kind $target]
  dict set register_spare $name $spare
  lappend used [list $spare $spare_kind "register $name"]
}
set gate_spare {}
foreach row $eco_gates {
  lassign $row label kind output pins origin
  set spare [take_spare $kind $target]
  dict set gate_spare $label [list $spare $output]
  lappend used [list $spare $kind "$label of $origin"]
}

# ----------------------------------------------------------------------------
# Reconnect
# ----------------------------------------------------------------------------

source $::env(PCA_ROOT)/flow/fastroute.tcl
global_route -start_incremental -allow_congestion

set touched {}
set removed {}

proc output_net {spare pin} {
  global block touched
  set iterm [$spare findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[$spare getName]_$pin]
    $iterm connect $net
  }
  dict set touched [$net getName] $net
  return $net
}

# resolve WORD NEAR gives the layout net that a word of the change
# names, taking the nearest buffered copy of a released net.
proc resolve {word near} {
  global block pin_nets gate_spare register_spare
  switch -glob -- $word {
    new:* {
      lassign [dict get $gate_spare [string range $word 4 end]] spare pin
      return [output_net $spare $pin]
    }
    reg:* {
      regexp {^reg:(.*):([A-Z_]+)$} $word -> name pin
      return [output_net [dict get $register_spare $name] $pin]
    }
    pin:* {
      return [dict get $pin_nets [string range $word 4 end]]
    }
    const0 - const1 {
      set want [expr {$word eq "const0" ? "tielo" : "tiehi"}]
      set best ""
      foreach inst [$block getInsts] {
        if {[string match *$want [[$inst getMaster] getName]]} {
          set gap [distance [centre_of $inst] $near]
          if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
          }
        }
      }
      foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
    old:* {
      foreach name [string range $word 4 end] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          continue
        }
        set best $net
        set best_gap ""
        foreach copy [buffered_copies $net] {
          set driver [driver_of $copy]
          if {$driver eq ""} {
            continue
          }
          set gap [distance [centre_of $driver] $near]
          if {$best_gap eq "" || $gap < $best_gap} {
            set best $copy
            set best_gap $gap
          }
        }
        return $best
      }
    }
  }
  error "eco: no net in the layout for $word"
}

# Spare tie nets are dont_touch, so each net is released for the change
# and held again once the change is in.
set held_nets {}

proc release_net {net} {
  global held_nets
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set held_nets [$net getName] $net
  }
}

proc attach {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    release_net $old
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  release_net $net
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Spare cells are dont_touch until the change takes them.
set used_cells {}
foreach row $used {
  [lindex $row 0] setDoNotTouch 0
  lappend used_cells [[lindex $row 0] getName]
}

foreach row $eco_gates {
  lassign $row label kind output pins origin
  set spare [lindex [dict get $gate_spare $label] 0]
  foreach {pin word} $pins {
    attach [$spare findITerm $pin] [resolve $word [centre_of $spare]]
  }
}

# A spare flip-flop hangs on its domain's tree already, so its clock is
# only checked. D and reset are reconnected, and scan stays as stitched.
foreach row $eco_registers {
  lassign $row name cell pins
  set spare [dict get $register_spare $name]
  foreach {pin word} $pins {
    set iterm [$spare findITerm $pin]
    if {$pin eq "CLK"} {
      set net [$block findNet [lindex [string range $word 4 end] 0]]
      if {[lsearch -exact [buffered_copies $net] [$iterm getNet]] < 0} {
        error "eco: spare [$spare getName] is not on the tree of [$net getName]"
      }
      continue
    }
    attach $iterm [resolve $word [centre_of $spare]]
  }
}

foreach row $eco_moved {
  lassign $row name pin word
  set inst [$block findInst $name]
  attach [$inst findITerm $pin] [resolve $word [centre_of $inst]]
}

# ----------------------------------------------------------------------------
# Hold on the change
# ----------------------------------------------------------------------------

# A spare flip-flop hangs on a leaf of its own, so its clock can arrive far
# earlier than that of the register it feeds. Free spare buffers, and
# multiplexers whose select is tied low, are chained in until every pin
# that the change drives keeps the hold margin by placement estimates.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set hold_pins {}
foreach row $eco_moved {
  lappend hold_pins "[lindex $row 0]/[lindex $row 1]"
}
foreach row $eco_registers {
  lappend hold_pins "[[dict get $register_spare [lindex $row 0]] getName]/D"
}
set delay_inputs {buf A mux2 A0}
set delays {}

proc worst_hold {} {
  global hold_pins
  estimate_parasitics -placement
  set worst ""
  foreach name $hold_pins {
    set slack [get_property [get_pins $name] slack_min]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $name $slack]
    }
  }
  return $worst
}

for {set step 0} {$step < $::env(ECO_HOLD_STEPS)} {incr step} {
  lassign [worst_hold] name slack
  puts "eco: worst hold [format %.3f $slack] ns at $name"
  if {$slack >= $::env(ECO_HOLD_MARGIN)} {
    break
  }

  # The delay goes after the change's own register where the path starts
  # there, so that older paths into the pin keep their timing.
  set path  [find_timing_paths -path_delay min -to [get_pins $name]]
  set start [get_full_name [get_property [get_property $path startpoint] instance]]
  set loads {}
  foreach spare [dict values $register_spare] {
    if {[$spare getName] eq $start} {
      foreach iterm [sinks_of [[$spare findITerm Q] getNet]] {
        if {[lsearch -exact $used_cells [[$iterm getInst] getName]] >= 0} {
          lappend loads $iterm
        }
      }
    }
  }
  if {[llength $loads] == 0} {
    set slash [string last / $name]
    set loads [list [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
      findITerm [string range $name [expr {$slash + 1}] end]]]
  }

  set near [centre_of [[lindex $loads 0] getInst]]
  set choice ""
  foreach kind [dict keys $delay_inputs] {
    if {![dict exists $free $kind]} {
      continue
    }
    foreach inst [dict get $free $kind] {
      set gap [distance [centre_of $inst] $near]
      if {$choice eq "" || $gap < [lindex $choice 1]} {
        set choice [list $kind $gap]
      }
    }
  }
  set delay [expr {$choice eq "" ? "" : [take_spare [lindex $choice 0] $near]}]
  if {$delay eq ""} {
    error "eco: hold misses by [format %.3f $slack] ns at $name and no spare buffer is free"
  }
  set kind [kind_of [[$delay getMaster] getName]]
  $delay setDoNotTouch 0
  set input [$delay findITerm [dict get $delay_inputs $kind]]
  attach $input [[lindex $loads 0] getNet]
  set output [output_net $delay X]
  foreach iterm $loads {
    attach $iterm $output
  }
  lappend used [list $delay $kind "hold delay before $name"]
  lappend used_cells [$delay getName]
}
lassign [worst_hold] name slack
if {$slack < $::env(ECO_HOLD_MARGIN)} {
  error "eco: hold still misses by [format %.3f $slack] ns at $name after $step delays"
}
set hold_text [format "Worst hold of the change, placement estimate: %.3f ns at %s" $slack $name]

foreach row $used {
  [lindex $row 0] setDoNotTouch 1
}
foreach net [dict values $held_nets] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------

# A tie net whose last load the change took keeps its cell, since sign-off
# counts a cell left with no net as removed.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [sinks_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    dict set removed $name 1
  }
}

# Fill is taken out where the change reroutes, around each touched net's
# pins, and the fill stage fills those regions again.
set margin [expr {round($::env(ECO_FILL_MARGIN) * $dbu)}]
set regions {}
foreach net [dict values $touched] {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] == 0} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend regions [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set cleared 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      odb::dbFill_destroy $fill
      incr cleared
      break
    }
  }
}
set stream [open $::env(ECO_FILL_REGIONS) w]
foreach region $regions {
  puts $stream [lmap value $region {format %.3f [expr {double($value) / $dbu}]}]
}
close $stream
puts "eco: $cleared fill shapes cleared in [llength $regions] regions"

# With fill in the database the detailed router reroutes nets far from the
# change, up to the fill's own spacing, which the kit's fill rules forbid.
# The remaining fill is therefore set aside while routing and put back as
# it was.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set keys {}
foreach net [$block getNets] {
  dict set keys [$net getName] [wire_key $net]
}
set kept {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  lappend kept [list [$fill getTechLayer] [$fill needsOPC] [$fill maskNumber] \
    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  odb::dbFill_destroy $fill
}

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
check_antennas

foreach row $kept {
  lassign $row layer opc mask x0 y0 x1 y1
  odb::dbFill_create $block $opc $mask $layer $x0 $y0 $x1 $y1
}
puts "eco: [llength $kept] fill shapes put back"

# Only the touched nets may have new wires.
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || ([dict exists $keys $name] && [dict get $keys $name] eq [wire_key $net])} {
    continue
  }
  lappend moved $name
}
if {[llength $moved] > 0} {
  puts "eco: [llength $moved] nets rerouted that the change does not touch, such as [lrange $moved 0 4]"
  exit 1
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open $::env(ECO_REPORT) w]
puts $report "Spare cells used"
puts $report [format "  %-28s %-10s %10s %10s  %s" cell kind x_um y_um use]
foreach row $used {
  lassign $row spare kind use
  lassign [centre_of $spare] x y
  puts $report [format "  %-28s %-10s %10.2f %10.2f  %s" [$spare getName] $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $use]
}
puts $report $hold_text
puts $report "Fill shapes cleared for rerouting: $cleared in [llength $regions] regions"
puts $report "Nets rerouted ([dict size $touched])"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $report [format "  %-40s %4d pins" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
foreach name [lsort [dict keys $removed]] {
  puts $report [format "  %-40s no load left, not routed" $name]
}
close $report

write_db $::env(ECO_OUT_DB)
