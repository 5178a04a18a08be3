# ============================================================================
# backend_top.mk : clock tree, routing and finish of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

TOP         = $(BUILD)/pca_top
TOP_RESULTS = $(call results,pca_top)
TOP_LOGS    = $(call orfs_logs,pca_top)
TOP_CONFIG  = $(ROOT)/flow/pca_top/config.mk $(ROOT)/flow/common.mk

# The top's back-end scripts serve none of the earlier stages.
TOP_BACKEND_SCRIPTS = $(ROOT)/flow/backend_top.mk \
                      $(addprefix $(ROOT)/flow/pca_top/,pre_cts.tcl post_cts.tcl clock_trunk.tcl \
                        clock_schedule.tcl pre_grt.tcl post_grt.tcl post_drt.tcl)
SIDE_SCRIPTS += $(TOP_BACKEND_SCRIPTS)

# The partition enters through its views, its clock report and its layout:
# those with the plan fill up to routing, as released from the fill on.
TOP_PARTITION         = $(PLAN_VIEWS) $(PARTITION_PLAN)/final_clocks.rpt
TOP_PARTITION_RELEASE = $(PARTITION_VIEWS) $(PARTITION)/final_clocks.rpt $(PARTITION)/final.gds

TOP_CTS_INPUTS    = $(TOP)/placed.odb $(TOP)/placed.sdc $(SDC_pca_top) $(SDC_DIR)/pca_top.shift.sdc \
                    $(addprefix $(ROOT)/flow/pca_top/,pre_cts.tcl post_cts.tcl clock_trunk.tcl \
                      clock_schedule.tcl layer_rc.tcl) \
                    $(addprefix $(ROOT)/flow/,timing_modes.tcl pin_arrival.tcl clock_prune.tcl) \
                    $(TOP_PARTITION) $(TOP_CONFIG) $(KIT_VIEWS) $(PNR_FILES)
TOP_ROUTE_INPUTS  = $(TOP)/cts.odb $(TOP)/cts.sdc $(SDC_DIR)/pca_top.shift.sdc \
                    $(addprefix $(ROOT)/flow/pca_top/,pre_grt.tcl post_grt.tcl post_drt.tcl fastroute.tcl layer_rc.tcl) \
                    $(addprefix $(ROOT)/flow/,pre_grt.tcl pre_drt.tcl timing_modes.tcl spare_keep.tcl scan_map.tcl \
                      pin_arrival.tcl corner_rc.tcl fill_extraction.tcl) $(RC_RULES_slow) \
                    $(TOP_PARTITION) $(TOP_CONFIG) $(KIT_VIEWS) $(PNR_FILES)
TOP_FINISH_INPUTS = $(TOP)/fill.odb $(TOP)/route.sdc \
                    $(addprefix $(ROOT)/flow/,check_grid.tcl check_gds.py report_clocks.tcl pin_arrival.tcl \
                      fill_extraction.tcl device_fill.py fill.mk) \
                    $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
                    $(TOP_PARTITION_RELEASE) $(TOP_CONFIG) $(KIT_VIEWS) $(PNR_FILES)

# $(call report_top_clocks,STAGE,ROUTED,VIEWS)
define report_top_clocks
$(call pnr_script,$(ROOT)/flow/report_clocks.tcl,REPORT_DB=$(TOP)/$(1).odb \
  REPORT_SDC=$(SDC_pca_top) REPORT_ROUTED=$(2) REPORT_CLOCKS="core_clk cfg_clk" \
  REPORT_CORNERS="slow fast" \
  REPORT_LIBS_SLOW="$(call CORNER_LIBS,slow) $(3)/pca_channel_slow.lib" \
  REPORT_LIBS_FAST="$(call CORNER_LIBS,fast) $(3)/pca_channel_fast.lib" \
  REPORT_OFFSETS=$(TOP)/clock_offsets.txt REPORT_FILE=$(TOP)/$(1)_clocks.rpt)
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts-pca_top route-pca_top finish-pca_top
cts-pca_top:    $(TOP)/cts.def ;
route-pca_top:  $(TOP)/route.def ;
finish-pca_top: $(TOP)/final.def ;

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each stage starts again from the database that the stage before it saved.
$(TOP)/cts.stamp: FORCE $(TOP)/placed.def $(TOP_PARTITION)
	@$(STAMP) $@ $(PNR_VALUES) -- $(TOP_CTS_INPUTS)

$(TOP)/cts.def: $(TOP)/cts.stamp
	rm -f $(TOP_RESULTS)/4_* $(TOP_LOGS)/4_*
	cp $(TOP)/placed.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	$(call orfs,pca_top,$(SDC_pca_top),do-cts)
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/cts.sdc
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(TOP)/cts.odb VIEW_DEF=$@)
	$(call report_top_clocks,cts,0,$(PARTITION_PLAN))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(TOP)/route.stamp: FORCE $(TOP)/cts.def
	@$(STAMP) $@ $(PNR_VALUES) $(call corner_rc,slow) -- $(TOP_ROUTE_INPUTS)

# The ACC offsets are measured on the routed wires at the slow corner's RC
# (flow/pca_top/post_drt.tcl).
$(TOP)/route.def: export CLOCK_OFFSET_RC_RULES = $(RC_RULES_slow)
$(TOP)/route.def: export CLOCK_OFFSET_RC_CAP   = $(RC_CAP_slow)

$(TOP)/route.def: $(TOP)/route.stamp
	rm -f $(TOP_RESULTS)/5_* $(TOP_LOGS)/5_*
	cp $(TOP)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(call orfs,pca_top,$(SDC_pca_top),do-route)
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP)/grt.odb
	cp $(TOP_RESULTS)/5_route.odb $(TOP)/route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP)/route.sdc
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(TOP)/grt.odb VIEW_DEF=$(TOP)/grt.def)
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(TOP)/route.odb VIEW_DEF=$@)

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# As in the partition, the final DEF is the one written before extraction,
# and the GDS is streamed in the results folder. The partition's own cell is
# left out of the via count, since its cuts would hide a loss at the top.
$(TOP)/final.stamp: FORCE $(TOP)/fill.odb
	@$(STAMP) $@ $(PNR_VALUES) $(GDS_VALUES) -- $(TOP_FINISH_INPUTS)

$(TOP)/final.def: private export PARTITION_DIR = $(PARTITION)
$(TOP)/final.def: $(TOP)/final.stamp
	rm -f $(TOP_RESULTS)/6_* $(TOP_LOGS)/6_*
	cp $(TOP)/fill.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/route.sdc $(TOP_RESULTS)/5_route.sdc
	$(call orfs,pca_top,$(SDC_pca_top),do-finish)
	$(call orfs,pca_top,$(SDC_pca_top),do-gds)
	$(call check_gds_blocks,$(TOP_RESULTS)/6_final.gds,$(TOP_RESULTS)/6_final.def,pca_top,pca_channel)
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP)/final.sdc
	cp $(TOP_RESULTS)/6_final.v   $(TOP)/final.v
	$(call device_fill,$(TOP_RESULTS)/6_final.gds,$(TOP)/final.gds,pca_top)
	$(call pnr_script,$(ROOT)/flow/check_grid.tcl,GRID_DB=$(TOP)/final.odb GRID_NETS="VDD VSS" \
	  GRID_REPORT_DIR=$(TOP))
	$(call report_top_clocks,final,1,$(PARTITION))
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP)/final.v $(TOP)/final.gds $(TOP)/final.odb: $(TOP)/final.def ;
