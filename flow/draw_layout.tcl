# ============================================================================
# draw_layout.tcl : picture of a level from its DEF
# ============================================================================

foreach lef $::env(DRAW_LEFS) {
  read_lef $lef
}
read_def $::env(DRAW_DEF)

# The long side of the die gets DRAW_WIDTH pixels.
set block [ord::get_db_block]
set die   [$block getDieArea]
set long_side [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$long_side / $::env(DRAW_WIDTH)}]

# The supply grid covers the cells, so only its pins are drawn.
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(DRAW_PNG)
