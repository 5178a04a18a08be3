# ============================================================================
# rows.tcl : placement rows cut around the macros
# ============================================================================

cut_rows -halo_width_x $::env(ROW_HALO_X) -halo_width_y $::env(ROW_HALO_Y)
