# ============================================================================
# pin_arrival.tcl : clock arrival at a pin, as sign-off counts it
# ============================================================================

# Rise arrival midway between early and late, at one scene
proc ::pin_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}
