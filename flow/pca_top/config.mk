# ============================================================================
# config.mk : flow settings of the top level
# ============================================================================

export DESIGN_NAME     = pca_top
export DESIGN_NICKNAME = pca_top

PARTITION_VIEWS     = $(PCA_BUILD_ROOT)/pca_channel
PARTITION_SLOW_LIBS = $(PARTITION_VIEWS)/pca_channel_slow.lib
PARTITION_FAST_LIBS = $(PARTITION_VIEWS)/pca_channel_fast.lib

include $(PCA_ROOT)/flow/common.mk

export ADDITIONAL_LEFS    += $(PARTITION_VIEWS)/pca_channel.lef
export SDC_FILE            = $(PCA_SDC)
export SYNTH_NETLIST_FILES = $(PCA_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export UTILIZATION_TARGET = 0.60
export BUFFER_GROWTH      = 0.175
export DIE_MARGIN         = 20.16
export OUTLINE_LIMIT      = 7.0
export PARTITION_MASTER   = pca_channel
export PARTITION_CHANNEL  = 37.8
export PARTITION_GAP      = 37.8
export LOGIC_COLUMN_MIN   = 80
export PRE_FLOORPLAN_TCL  = $(PCA_ROOT)/flow/pca_top/floorplan.tcl
export IO_CONSTRAINTS     = $(PCA_ROOT)/flow/pca_top/pins.tcl
export PINS_WEST          = ch*_smp_* smp_clk smp_rst_n
export PINS_EAST          = res_*
export PINS_SOUTH         = core_clk cfg_clk scan_clk core_rst_n scan_*
export PINS_NORTH         = axi_* cfg_rst_n

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The pin script places the column and banks first, since the sample pins
# follow the partitions.
export MACRO_PLACEMENT_TCL =
export BANK_CORRIDOR       = 41.58
export BANK_PAIR_GAP       = 7.56
export BANK_WEST_HALO      = 40
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(PCA_ROOT)/flow/rows.tcl
export ROW_HALO_X          = 2
export ROW_HALO_Y          = 2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(PCA_ROOT)/flow/pca_top/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS = core_clk {24 25 26 27 28} cfg_clk {29}
export SCAN_BAND   = 20
