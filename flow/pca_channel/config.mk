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

# The outline is release 1.4's (run R29) and no longer follows the
# synthesized area, because the pin plan and the chip's floorplan rely on
# it. The core is 226 rows of 3602 sites, inside the die margin of 5.04 um
# east and west and two rows (7.56 um) south and north.
export OUTLINE_DIE        = 0 0 1739.04 869.40
export OUTLINE_CORE       = 5.04 7.56 1734.00 861.84

# Tree, repair, hold and port buffers added 8.8% to the scan netlist's cell
# area in the routed partition of release 1.0, so the outline that the
# report gives for the target is sized for 7.5%. The margin holds only the
# pins' escape wires, since the grid has no ring.
export UTILIZATION_TARGET = 0.62
export BUFFER_GROWTH      = 0.075
export OUTLINE_ASPECT     = 2.0
export DIE_MARGIN         = 5.04
export PRE_FLOORPLAN_TCL  = $(PCA_ROOT)/flow/pca_channel/floorplan.tcl
export IO_CONSTRAINTS     = $(PCA_ROOT)/flow/pca_channel/pins.tcl
export PIN_PLAN           = $(PCA_ROOT)/flow/pca_channel/pins.csv
export PINS_WEST          = smp_*
export PINS_EAST          = core_clk col_* cpi_* ctl_* sts_* scan_* core_rst_n
export PINS_SOUTH         =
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

# Groups over an SRAM or its halo move beside it, most of them into the
# corridor, where the arbiter and read capture logic sit.
export SPARE_DROP_SRAM_ROWS = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The liberty fanout limit of 8 binds the tree too. CTS_ARGS replaces the
# flow's own tree options, so the cluster size and buffer distance are
# repeated there. The tree builder takes no distance under 40 rows (151 um),
# and one of 500 um gave 1.69 ns of insertion where 150 um gave 2.33 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export CTS_MAX_SKEW     = 0.3
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE) \
                          -max_skew $(CTS_MAX_SKEW)

# The corner-turn SRAM clocks are scheduled 0.7 ns before the mean register
# arrival, because their read data has little time left to its capture
# register. The pins leave the clock net before the tree and are fed from
# an earlier tap afterwards.
export PRE_CTS_TCL              = $(PCA_ROOT)/flow/pre_cts.tcl
export CLOCK_OFFSET_CLOCK       = core_clk
export CLOCK_OFFSET_PINS        = u_corner_turn.g_bank*.u_bank.u_sram.u_macro/A_CLK
export CLOCK_OFFSET_NS          = 0.7
export CLOCK_OFFSET_TOLERANCE   = 0.05
export CLOCK_OFFSET_LIMIT       = 0.10
export CLOCK_OFFSET_SCENE       = slow
export CLOCK_OFFSET_REACH       = 700
export CLOCK_OFFSET_WIRE_NS_PER_MM = 0.25
export CLOCK_OFFSET_BUFFER      = sg13g2_buf_4
export CLOCK_OFFSET_TAP_CELLS   = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_OFFSET_HEAD_CELLS  = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
                                  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
                                  sg13g2_dlygate4sd3_1
export CLOCK_OFFSET_HEAD_GUESS  = 0.32 0.30 0.28 0.50 0.70 0.95

# Port budgets follow the tree, so timing is repaired in the hook once the
# constraints are read again. Hold into the SRAMs needs a margin of 0.1 ns,
# since 0.03 ns left nothing at sign-off.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PCA_ROOT)/flow/post_cts.tcl
export SHIFT_SDC              = $(PCA_ROOT)/constraints/pca_channel.shift.sdc
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PCA_ROOT)/flow/pre_grt.tcl

# After detailed routing the cells along paths within 0.12 ns of zero at
# the slow corner's RC are sized up (flow/pca_channel/post_drt.tcl). The
# estimates before routing left the interpolator's worst path at -0.005 ns
# once the fill was drawn, 0.097 ns below its slack without fill.
export POST_DETAIL_ROUTE_TCL = $(PCA_ROOT)/flow/pca_channel/post_drt.tcl
export SETUP_ECO_MARGIN      = 0.12
export SETUP_ECO_ROUNDS      = 2
export SETUP_ECO_ENDPOINTS   = 200
export PORT_BUFFER_CELL     = sg13g2_buf_4
export SRAM_OUTPUT_BUFFER   = sg13g2_buf_4
export SRAM_OUTPUT_REACH    = 100
export PORT_DIODE_CELL      = sg13g2_antennanp
export PORT_DIODE_PIN       = A

# Decap cells break rule M1.b, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
