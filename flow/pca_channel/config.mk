# ============================================================================
# config.mk : flow settings of the channel partition
# ============================================================================

export DESIGN_NAME     = pca_channel
export DESIGN_NICKNAME = pca_channel

include $(PCA_ROOT)/flow/common.mk

export SDC_FILE            = $(PCA_SDC)
export SYNTH_NETLIST_FILES = $(PCA_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export UTILIZATION_TARGET = 0.62
export BUFFER_GROWTH      = 0.175
export OUTLINE_ASPECT     = 2.0
export DIE_MARGIN         = 10.08
export PRE_FLOORPLAN_TCL  = $(PCA_ROOT)/flow/pca_channel/floorplan.tcl
export IO_CONSTRAINTS     = $(PCA_ROOT)/flow/pca_channel/pins.tcl
export PINS_WEST          = smp_*
export PINS_EAST          = core_clk col_* cpi_* ctl_* sts_*
export PINS_SOUTH         = scan_* core_rst_n
export PINS_NORTH         =

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(PCA_ROOT)/flow/pca_channel/macros.tcl
export MACRO_PAIR_GAP      = 20.16
export MACRO_CORRIDOR_MIN  = 60
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(PCA_ROOT)/flow/rows.tcl
export ROW_HALO_X          = 10
export ROW_HALO_Y          = 10

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(PCA_ROOT)/flow/pca_channel/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS = core_clk {0 1 2 3 4} smp_clk {5}
export SCAN_BAND   = 20
