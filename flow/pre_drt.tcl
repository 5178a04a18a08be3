# ============================================================================
# pre_drt.tcl : decap cells in the row gaps before detailed routing
# ============================================================================

# Decap cells lift the rows' Activ density, which fill outside the cells
# cannot reach. Placed after routing they break Metal1 spacing (M1.b), so
# they go in before the router, which then sees their metal.
filler_placement $::env(DECAP_CELLS)
global_connect
check_placement
