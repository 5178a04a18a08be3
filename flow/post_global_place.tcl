# ============================================================================
# post_global_place.tcl : spare groups, then scan stitching
# ============================================================================

# The spare flip-flops join their domains' chains, so they are created
# before the chains are stitched.
source $::env(PCA_ROOT)/flow/spare_cells.tcl
source $::env(PCA_ROOT)/flow/scan_stitch.tcl
