# ============================================================================
# common.mk : kit views and corners shared by both levels
# ============================================================================

export PLATFORM = ihp-sg13g2

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM      = RM_IHPSG13_1P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export TECH_LEF  = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF    = $(KIT_CELLS)/lef/sg13g2_stdcell.lef

# The GDS merge reads GDS_FILES alone, so the macros' layouts are named in
# it too, or their cells stream out empty.
export GDS_FILES = $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

export ADDITIONAL_LEFS += $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS  += $(KIT_SRAM)/gds/$(SRAM).gds

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PARTITION_FAST_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS       = $(PCA_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL     = $(PCA_ROOT)/flow/fastroute.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL    = $(PCA_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PCA_ROOT)/flow/post_global_place.tcl
export SCAN_MAX_LENGTH       = 1000
export SCAN_SYNC_FILE        = $(PCA_BUILD)/sync_first.txt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group holds 170.6 um2, so the 36 groups of each level take about 1%
# of its standard cells, which the outline estimate adds.
export SPARE_PITCH     = 200
export SPARE_CELLS     = sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 \
                         sg13g2_inv_2 2 sg13g2_mux2_1 1 sg13g2_a21o_1 1 sg13g2_buf_2 2
export SPARE_TIE_HIGH  = sg13g2_tiehi
export SPARE_TIE_LOW   = sg13g2_tielo
export SPARE_CLEARANCE = 30
export SPARE_GROWTH    = 0.010

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20

# The stock placement runs the pin placer again after global placement, so
# the pins of the plan are checked once it is done.
export POST_IO_PLACEMENT_TCL  = $(PCA_ROOT)/flow/pins_kept.tcl

# Sign-off times the slow corner with 12% more capacitance than the
# extraction rules give, so load repair keeps that much in hand and more.
export CAP_MARGIN = 20

# Setup repair on the legal placement
export POST_DETAIL_PLACE_TCL = $(PCA_ROOT)/flow/repair_timing.tcl
export PLACE_SETUP_MARGIN    = 0
export TNS_END_PERCENT       = 100

# Where setup still fails after repair, chains of eight or more rebuffer
# buffers are taken out and the repair runs again.
export REPAIR_BUFFER_CELLS   = sg13g2_buf_*
export REPAIR_CHAIN_LENGTH   = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The rows' gaps take decap cells ahead of detailed routing, for Activ
# density (pre_drt.tcl). The placer must close every gap, so plain fill
# takes those of one to three sites.
export PRE_DETAIL_ROUTE_TCL = $(PCA_ROOT)/flow/pre_drt.tcl
export DECAP_CELLS          = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Placed utilization may sit below the target by the tree and repair
# buffers still to come.
export UTILIZATION_TOLERANCE = 0.08
