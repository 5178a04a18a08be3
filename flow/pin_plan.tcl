# ============================================================================
# pin_plan.tcl : signal pins placed and held from the pin plan
# ============================================================================

# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------

# Returns a dict of pin name to {layer x_min y_min x_max y_max}, in database
# units.
proc read_pin_plan {path dbu} {
  if {![file readable $path]} {
    error "pin plan $path cannot be read"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set plan [dict create]
  set header ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [lmap field [split $line ","] {string trim $field}]
    if {$header eq ""} {
      if {$fields ne {pin layer x_min y_min x_max y_max}} {
        error "$path:$number: header is not pin,layer,x_min,y_min,x_max,y_max"
      }
      set header $fields
      continue
    }
    if {[llength $fields] != 6} {
      error "$path:$number: cannot parse '$line'"
    }
    lassign $fields name layer
    set box {}
    foreach value [lrange $fields 2 end] {
      if {![string is double -strict $value]} {
        error "$path:$number: '$value' is not a number"
      }
      lappend box [expr {round($value * $dbu)}]
    }
    if {[dict exists $plan $name]} {
      error "$path:$number: $name is listed twice"
    }
    dict set plan $name [list $layer {*}$box]
  }
  if {[dict size $plan] == 0} {
    error "pin plan $path holds no pins"
  }
  return $plan
}

proc signal_bterms {block} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# A netlist pin that the plan lacks, or a plan pin that the netlist lacks,
# stops the flow, since either would leave the pin placer a pin to choose.
proc match_pin_plan {block plan} {
  set names [lmap bterm [signal_bterms $block] {$bterm getName}]
  set missing [lsort [lmap name $names {
    expr {[dict exists $plan $name] ? [continue] : $name}
  }]]
  set extra [lsort [lmap name [dict keys $plan] {
    expr {$name in $names ? [continue] : $name}
  }]]
  if {[llength $missing] > 0} {
    error "pins of the netlist missing from the pin plan: $missing"
  }
  if {[llength $extra] > 0} {
    error "pins of the pin plan missing from the netlist: $extra"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc place_pin_plan {path} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set plan  [read_pin_plan $path $dbu]
  match_pin_plan $block $plan

  dict for {name entry} $plan {
    lassign $entry layer x_min y_min x_max y_max
    set location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
    set size     [list [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }

  # FIRM is the database's name for a DEF pin status of FIXED.
  foreach bterm [signal_bterms $block] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  check_pin_plan $path
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

proc check_pin_plan {path} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set plan  [read_pin_plan $path $dbu]
  match_pin_plan $block $plan

  set moved {}
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    lassign [dict get $plan $name] layer x_min y_min x_max y_max
    set shapes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "FIRM"} {
        lappend moved "$name ([$bpin getPlacementStatus])"
      }
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$shapes ne [list [list $layer $x_min $y_min $x_max $y_max]]} {
      lappend moved "$name $shapes"
    }
  }
  if {[llength $moved] > 0} {
    error "[llength $moved] pins differ from the pin plan $path: [lrange $moved 0 9]"
  }
  puts "pin plan: [dict size $plan] signal pins fixed as in [file tail [file dirname $path]]/[file tail $path]"
}
