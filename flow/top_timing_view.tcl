# ============================================================================
# top_timing_view.tcl : Liberty view of the routed top, one corner
# ============================================================================

# One corner per session, because a session with several corners writes
# the slow clock-to-output into the fast view.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# Driving cells are left out, since they would count into every arc.
set source [open $::env(VIEW_SDC)]
set constraints [open $::env(VIEW_LIB).sdc w]
set drivers {}
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell*" $line]} {
    lappend drivers $line
  } else {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $::env(VIEW_LIB).sdc
set_propagated_clock [all_clocks]

# Parasitics
# The view reads the SPEF that sign-off timed this corner with, rather than
# extracting again. The flow's extraction scales its capacitance by corner
# as sign-off does, but it leaves the vias' resistance out and gives about a
# ninth of sign-off's wire resistance, so an extracted view would not match
# the timing that was signed off. The SPEF comes after the SDC, because the
# SDC's output loads are timed wrongly until the SPEF is read again.
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Sample window
# ----------------------------------------------------------------------------

# The model's sample arcs state what the layout itself needs, which is
# looser than the budgets that sign-off judged. Every setup and hold table
# of a channel's sample pins against smp_clk is therefore set to the sample
# window restated against the block's pin, with the trunk delay T of that
# channel at this corner: hold 0.8 + T early, and setup the smp_clk period
# less 4.0 + T late. The view then asks for the window that the integration
# notes give. The driving cells go back in first, because the slew that the
# clock's driver gives at the pin changes T as make measure finds it.
foreach line $drivers {
  eval $line
}
lassign $::env(VIEW_SAMPLE_WINDOW) window_early window_late
set period [get_property [get_clocks smp_clk] period]
set limits [dict create]
foreach channel {0 1 2 3} {
  set pin [get_pins u_channel$channel/smp_clk]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no smp_clk arrival at u_channel$channel/smp_clk"
  }
  dict set limits ch$channel hold_rising  [format %.5f [expr {$window_early + $early}]]
  dict set limits ch$channel setup_rising [format %.5f [expr {$period - $window_late - $late}]]
  puts [format "VIEW ch%d samples: T %.3f %.3f ns, hold %s ns, setup %s ns" $channel $early $late \
    [dict get $limits ch$channel hold_rising] [dict get $limits ch$channel setup_rising]]
}

set channel_file [open $::env(VIEW_LIB)]
set model [split [read $channel_file] \n]
close $channel_file

set pin_name ""
set related ""
set check ""
set in_values 0
set replaced 0
set lines {}
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
    set related ""
    set check ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : ([a-z_]+);} $line -> check
  set sample [regexp {^(ch[0-3])_smp_} $pin_name -> channel]
  if {$sample && $related eq "smp_clk" && $check in {hold_rising setup_rising}} {
    if {[regexp {^\s*values\(} $line]} {
      set in_values 1
    }
    if {$in_values} {
      set value [dict get $limits $channel $check]
      regsub -all -- {-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?} $line $value line
      incr replaced
      if {[string match *)* $line]} {
        set in_values 0
      }
    }
  }
  lappend lines $line
}
if {$replaced == 0} {
  error "no sample setup or hold table in $::env(VIEW_LIB)"
}

set channel_file [open $::env(VIEW_LIB) w]
puts -nonewline $channel_file [join $lines \n]
close $channel_file
puts "VIEW sample window written into $replaced table lines"
