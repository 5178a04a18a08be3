# ============================================================================
# config.mk : flow settings of the top level
# ============================================================================

export DESIGN_NAME     = pca_top
export DESIGN_NICKNAME = pca_top

# The partition's plan views up to routing, its release views from the
# finish on, where flow/backend_top.mk sets PARTITION_DIR.
PARTITION_DIR      ?= $(PCA_BUILD_ROOT)/pca_channel/plan
PARTITION_SLOW_LIBS = $(PARTITION_DIR)/pca_channel_slow.lib
PARTITION_FAST_LIBS = $(PARTITION_DIR)/pca_channel_fast.lib

include $(PCA_ROOT)/flow/common.mk

export ADDITIONAL_LEFS    += $(PARTITION_DIR)/pca_channel.lef
export SDC_FILE            = $(PCA_SDC)
export SYNTH_NETLIST_FILES = $(PCA_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

# Every stage estimates wires with the resistance of the extraction rules on
# Metal2 to Metal5, in kohm per um (flow/pca_top/layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(PCA_ROOT)/flow/pca_top/layer_rc.tcl
export WIRE_RES              = 4.4e-4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is release 1.4's (run R29) and no longer follows the
# synthesized area, because the pin plan and the chip's floorplan rely on
# it. The core is 929 rows of 4743 sites, inside margins of 10.08 um west,
# 40.32 um east and three rows (11.34 um) south and north, and holds the
# column of four partitions of 869.40 um with three channels of 11.34 um.
export OUTLINE_DIE        = 0 0 2327.04 3534.30
export OUTLINE_CORE       = 10.08 11.34 2286.72 3522.96

# The outline for the target, which the floorplan reports, aims one point
# above the 60% floor, because the placed estimate of run R8 came within
# one point of the routed figure.
export UTILIZATION_TARGET = 0.61
export BUFFER_GROWTH      = 0.14
# The west, north and south margins hold only port wires and the strap
# ends where the chip's grid feeds the block.
export DIE_MARGIN         = 10.08
# Every bank corridor opens east onto this margin, which the wires to the
# logic north of the stack share with the logic column.
export DIE_MARGIN_EAST    = 40.32
export OUTLINE_LIMIT      = 7.0
export PARTITION_MASTER   = pca_channel
# The channels carry the partitions' south pins and no rows, since a row in
# them drew antenna diodes whose wires then crossed the partitions.
export PARTITION_CHANNEL  = 11.34
export PARTITION_GAP      = 15.12
# Global placement leaves the gap free of logic for this far on either side
# of each channel mouth, where the channel's wires turn into the gap.
export MOUTH_REACH        = 50
# The sample band holds the smp_clk trunk's 12 um buffers beside the row
# halo. It is a whole number of 0.48 um sites, which keeps the partitions'
# pins on the top's vertical tracks.
export SAMPLE_BAND        = 15.36
export LOGIC_COLUMN_MIN   = 80
export PRE_FLOORPLAN_TCL  = $(PCA_ROOT)/flow/pca_top/floorplan.tcl
export IO_CONSTRAINTS     = $(PCA_ROOT)/flow/pca_top/pins.tcl
export PIN_PLAN           = $(PCA_ROOT)/flow/pca_top/pins.csv
export PINS_WEST          = ch*_smp_* smp_clk smp_rst_n
export PINS_EAST          = res_*
export PINS_SOUTH         = core_clk cfg_clk scan_clk core_rst_n scan_*
export PINS_NORTH         = axi_* cfg_rst_n

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The pin script places the column and banks first, since the sample pins
# follow the partitions. Each bank pair's corridor is 17 rows high, because
# global routing overflowed at the pins of the southern pairs with 11 rows
# (run R4).
export MACRO_PLACEMENT_TCL =
export BANK_CORRIDOR       = 64.26
export BANK_PAIR_GAP       = 7.56
export BANK_WEST_HALO      = 10.08
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(PCA_ROOT)/flow/rows.tcl
# A row 2 um from a bank's edge left an NWell gap under the kit's 1.8 um
# (rule NW.b1) in run R6, so rows keep 5 um from the banks above and below.
export ROW_HALO_X          = 2
export ROW_HALO_Y          = 5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(PCA_ROOT)/flow/pca_top/pdn.tcl

# The rows at a channel mouth whose nearest TopMetal1 pair is beyond the
# mouth reach get short stubs from TopMetal2, with via stacks only on the
# rails within two rows of the channel. The stacks keep out of the gap, so
# they cost none of the tracks where the channel's wires turn.
export POST_PDN_TCL    = $(PCA_ROOT)/flow/pca_top/mouth_feeds.tcl
export MOUTH_FEED_BAND = 7.56

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS = core_clk {24 25 26 27 28} cfg_clk {29}
export SCAN_BAND   = 20

# Groups stay in the logic region: none in the bank rows, whose corridors
# hold only the accumulator read paths, nor in the channels or halos.
export SPARE_DROP_SRAM_ROWS = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The stock tree is built for the top's own registers only. The partition
# pins and the accumulator SRAM clocks leave their nets before it, and the
# hooks after it add the trunks, the balance delays and the ACC offset.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export CTS_MAX_SKEW     = 0.3
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE) \
                          -max_skew $(CTS_MAX_SKEW)
export PRE_CTS_TCL      = $(PCA_ROOT)/flow/pca_top/pre_cts.tcl
export POST_CTS_TCL     = $(PCA_ROOT)/flow/pca_top/post_cts.tcl

# Trunks to the partition pins. The wire values are the clock wire RC of
# the platform's setRC.tcl (kohm and pF per um).
export TRUNK_BUFFER       = sg13g2_buf_16
export CLOCK_PORT_BUFFER  = sg13g2_buf_8
export TRUNK_SEGMENT      = 480
export TRUNK_WIRE_RES     = 2.48603e-3
export TRUNK_WIRE_CAP     = 1.44812e-4
export TRUNK_PIN_SPREAD   = 0.15

# Mean register arrival behind the partition's clock pin at the slow
# corner, from the routed partition's clock report
export PARTITION_CLOCK_REPORT = $(PARTITION_DIR)/final_clocks.rpt

# The top's registers of core_clk and cfg_clk are delayed at their roots
# to the partitions' register mean. Delay cells are tried from the longest.
export BALANCE_CELLS     = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
                           sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export BALANCE_TOLERANCE = 0.05
export BALANCE_SCENE     = slow
export BALANCE_SAMPLE    = 300

# The accumulator SRAM clocks are scheduled 0.7 ns before the top's mean
# register arrival, for the read-modify-write loop through the macros.
# They stay behind the accumulator's clock gate, which moves to an earlier
# tap while a delay chain at its output keeps its registers in place.
export CLOCK_OFFSET_PINS        = u_accum.g_bank*.u_bank.u_sram.u_macro/A_CLK
export CLOCK_OFFSET_NS          = 0.7
export CLOCK_OFFSET_TOLERANCE   = 0.05
export CLOCK_OFFSET_LIMIT       = 0.10
export CLOCK_OFFSET_BUFFER      = sg13g2_buf_8
export CLOCK_OFFSET_DELAY_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
                                  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
                                  sg13g2_dlygate4sd3_1
export CLOCK_OFFSET_DELAY_GUESS = 0.32 0.30 0.28 0.50 0.70 0.95
export CLOCK_OFFSET_LEAD        = 0.45
export CLOCK_OFFSET_TRIM_CELLS  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1

# The SRAM clocks are aimed 0.10 ns earlier than the plan, because routing
# made their buffered wires 0.10 ns slower against the registers than the
# placement estimate did (run R4: 0.64 ns at the tree, 0.55 ns routed).
export CLOCK_OFFSET_ROUTED_BIAS = 0.10

# Port budgets follow the tree, so timing is repaired in the hook once the
# constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export SHIFT_SDC              = $(PCA_ROOT)/constraints/pca_top.shift.sdc
# Setup repair aims 0.55 ns above zero at every stage, because the
# estimates leave out the capacitance that make measure's slow extraction
# adds (its corner factor of 1.12 and the fill). With the extraction's
# resistance the global-route estimate read the FFT's worst endpoints 0.37
# to 0.50 ns above their slack with fill, and at 0.40 ns the twiddle path
# of the partitions' release 1.6 views missed by 0.182 ns.
export SETUP_SLACK_MARGIN     = 0.55
# Routing left the top's hold 0.09 ns above the 0.1 ns margin in run R8, so
# the margin was 0.08 ns, and 0.07 ns since release 1.3. The shift outputs
# are no longer padded by 0.30 ns: at each corner's own RC their 58 hold
# cells kept 0.39 ns or more (run R25), and without the pad the hold cells
# fell from 1.997% to 1.49% (run R26). The top's own scan outputs keep a
# pad of 0.05 ns in both modes (flow/timing_modes.tcl).
export HOLD_SLACK_MARGIN      = 0.07
export OUTPUT_HOLD_PAD        = 0.05
export OUTPUT_HOLD_PAD_PORTS  = scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export FASTROUTE_TCL         = $(PCA_ROOT)/flow/pca_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(PCA_ROOT)/flow/pca_top/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PCA_ROOT)/flow/pca_top/post_grt.tcl
export PORT_REPEATER_LENGTH  = 1000
export LOAD_REPEATER_LENGTH  = 1500
export PORT_BUFFER_CELL      = sg13g2_buf_4
export SRAM_OUTPUT_BUFFER    = sg13g2_buf_4
export SRAM_OUTPUT_REACH     = 100
export PORT_DIODE_CELL       = sg13g2_antennanp
export PORT_DIODE_PIN        = A
export PARTITION_DIODE_REACH = 40

# Routing can take far more from one ACC offset than the routed bias
# allows. In run R30 the router led bank 7's head wire of 900 um round the
# east end of its SRAM in 1,505 um, and the offset fell from 0.755 ns at
# the tree to 0.560 ns at the slow corner's RC. After detailed routing
# every ACC offset is therefore measured on the routed wires at that RC
# without fill, and the head, trim and delay cells of a pin outside the
# window are resized in place and their wires routed again. The fill added
# 0.060 to 0.073 ns to every offset in the same run, so the window stops
# 0.07 ns above the plan. A head is kept from a size that leaves more than
# 0.5 ns of slew on its wire, where the tree's slowest edge is 0.21 ns.
export POST_DETAIL_ROUTE_TCL         = $(PCA_ROOT)/flow/pca_top/post_drt.tcl
export CLOCK_OFFSET_ROUTED_MIN       = -0.10
export CLOCK_OFFSET_ROUTED_MAX       = 0.07
export CLOCK_OFFSET_ROUTED_ROUNDS    = 3
export CLOCK_OFFSET_ROUTED_SLEW      = 0.50

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The partition's layout is merged with the kit's and the SRAM's.
export ADDITIONAL_GDS += $(PCA_BUILD_ROOT)/pca_channel/final.gds

# Decap cells break rule M1.b, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
