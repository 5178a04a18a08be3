# ============================================================================
# backend.mk : clock tree, routing and finish of the channel partition
# ============================================================================

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# The back-end scripts serve none of the earlier stages.
BACKEND_SCRIPTS = $(addprefix $(ROOT)/flow/,backend.mk pre_cts.tcl post_cts.tcl pre_drt.tcl spare_keep.tcl timing_modes.tcl \
                    clock_offset.tcl clock_prune.tcl pin_arrival.tcl pre_grt.tcl report_clocks.tcl \
                    check_grid.tcl check_gds.py pin_wires.tcl)
SIDE_SCRIPTS   += $(BACKEND_SCRIPTS)

CHANNEL_RESULTS = $(call results,pca_channel)
CHANNEL_LOGS    = $(call orfs_logs,pca_channel)
CHANNEL_CONFIG  = $(ROOT)/flow/pca_channel/config.mk $(ROOT)/flow/common.mk

CTS_INPUTS    = $(PARTITION)/placed.odb $(PARTITION)/placed.sdc $(SDC_pca_channel) \
                $(SDC_DIR)/pca_channel.shift.sdc \
                $(addprefix $(ROOT)/flow/,pre_cts.tcl post_cts.tcl spare_keep.tcl scan_map.tcl timing_modes.tcl \
                  clock_offset.tcl clock_prune.tcl pin_arrival.tcl) \
                $(CHANNEL_CONFIG) $(KIT_VIEWS) $(PNR_FILES)
ROUTE_INPUTS  = $(PARTITION)/cts.odb $(PARTITION)/cts.sdc \
                $(addprefix $(ROOT)/flow/,pre_grt.tcl pre_drt.tcl timing_modes.tcl fastroute.tcl \
                  corner_rc.tcl fill_extraction.tcl pca_channel/post_drt.tcl) $(RC_RULES_slow) \
                $(SDC_DIR)/pca_channel.shift.sdc \
                $(CHANNEL_CONFIG) $(KIT_VIEWS) $(PNR_FILES)
FINISH_INPUTS = $(PARTITION)/fill.odb $(PARTITION)/route.sdc \
                $(addprefix $(ROOT)/flow/,check_grid.tcl check_gds.py report_clocks.tcl pin_arrival.tcl \
                  fill_extraction.tcl device_fill.py fill.mk) \
                $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
                $(CHANNEL_CONFIG) $(KIT_VIEWS) $(PNR_FILES)

# The abstract is judged with the technology that the top's router reads.
ROUTER_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PIN_PORT_FILES  = $(addprefix $(ROOT)/flow/,pin_wires.tcl abstract_pins.py check_abstract.py) $(ROUTER_TECH_LEF)
ABSTRACT_INPUTS = $(PARTITION)/final.odb $(ROOT)/flow/write_views.tcl $(PIN_PORT_FILES) $(PNR_FILES)

# $(call CORNER_LIBS,CORNER)
CORNER_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
              $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_$(1)).lib

# $(call report_clocks,STAGE,ROUTED[,DB,FOLDER])
define report_clocks
$(call pnr_script,$(ROOT)/flow/report_clocks.tcl,REPORT_DB=$(or $(3),$(PARTITION)/$(1).odb) \
  REPORT_SDC=$(SDC_pca_channel) REPORT_ROUTED=$(2) REPORT_CLOCKS="core_clk smp_clk" \
  REPORT_CORNERS="slow fast" REPORT_LIBS_SLOW="$(call CORNER_LIBS,slow)" \
  REPORT_LIBS_FAST="$(call CORNER_LIBS,fast)" REPORT_OFFSETS=$(PARTITION)/clock_offsets.txt \
  REPORT_FILE=$(or $(4),$(PARTITION))/$(1)_clocks.rpt)
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts-pca_channel route-pca_channel finish-pca_channel
cts-pca_channel:    $(PARTITION)/cts.def ;
route-pca_channel:  $(PARTITION)/route.def ;
finish-pca_channel: $(PARTITION)/final.def $(PARTITION_VIEWS) ;

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each stage starts again from the database that the stage before it saved.
$(PARTITION)/cts.stamp: FORCE $(PARTITION)/placed.def
	@$(STAMP) $@ $(PNR_VALUES) -- $(CTS_INPUTS)

$(PARTITION)/cts.def: $(PARTITION)/cts.stamp
	rm -f $(CHANNEL_RESULTS)/4_* $(CHANNEL_LOGS)/4_*
	cp $(PARTITION)/placed.odb $(CHANNEL_RESULTS)/3_place.odb
	cp $(PARTITION)/placed.sdc $(CHANNEL_RESULTS)/3_place.sdc
	$(call orfs,pca_channel,$(SDC_pca_channel),do-cts)
	cp $(CHANNEL_RESULTS)/4_cts.odb $(PARTITION)/cts.odb
	cp $(CHANNEL_RESULTS)/4_cts.sdc $(PARTITION)/cts.sdc
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(PARTITION)/cts.odb VIEW_DEF=$@)
	$(call report_clocks,cts,0)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(PARTITION)/route.stamp: FORCE $(PARTITION)/cts.def
	@$(STAMP) $@ $(PNR_VALUES) -- $(ROUTE_INPUTS)

# The setup ECO after detailed routing extracts at the slow corner's RC
$(PARTITION)/route.def: export SETUP_ECO_RC_RULES = $(RC_RULES_slow)
$(PARTITION)/route.def: export SETUP_ECO_RC_CAP   = $(RC_CAP_slow)
$(PARTITION)/route.def: $(PARTITION)/route.stamp
	rm -f $(CHANNEL_RESULTS)/5_* $(CHANNEL_LOGS)/5_*
	cp $(PARTITION)/cts.odb $(CHANNEL_RESULTS)/4_cts.odb
	cp $(PARTITION)/cts.sdc $(CHANNEL_RESULTS)/4_cts.sdc
	$(call orfs,pca_channel,$(SDC_pca_channel),do-route)
	cp $(CHANNEL_RESULTS)/5_1_grt.odb $(PARTITION)/grt.odb
	cp $(CHANNEL_RESULTS)/5_route.odb $(PARTITION)/route.odb
	cp $(CHANNEL_RESULTS)/5_route.sdc $(PARTITION)/route.sdc
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(PARTITION)/grt.odb VIEW_DEF=$(PARTITION)/grt.def)
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(PARTITION)/route.odb VIEW_DEF=$@)

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The final DEF is written before extraction, which drops the router's
# patches. The GDS is streamed in the results folder, because the KLayout
# technology finds its LEFs relative to the DEF, and a GDS streamed elsewhere
# loses its vias with only a warning.
$(PARTITION)/final.stamp: FORCE $(PARTITION)/fill.odb
	@$(STAMP) $@ $(PNR_VALUES) $(GDS_VALUES) -- $(FINISH_INPUTS)

$(PARTITION)/final.def: $(PARTITION)/final.stamp
	rm -f $(CHANNEL_RESULTS)/6_* $(CHANNEL_LOGS)/6_*
	cp $(PARTITION)/fill.odb $(CHANNEL_RESULTS)/5_route.odb
	cp $(PARTITION)/route.sdc $(CHANNEL_RESULTS)/5_route.sdc
	$(call orfs,pca_channel,$(SDC_pca_channel),do-finish)
	$(call orfs,pca_channel,$(SDC_pca_channel),do-gds)
	$(call check_gds,$(CHANNEL_RESULTS)/6_final.gds,$(CHANNEL_RESULTS)/6_final.def,pca_channel)
	cp $(CHANNEL_RESULTS)/6_final.odb $(PARTITION)/final.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(PARTITION)/final.sdc
	cp $(CHANNEL_RESULTS)/6_final.v   $(PARTITION)/final.v
	$(call device_fill,$(CHANNEL_RESULTS)/6_final.gds,$(PARTITION)/final.gds,pca_channel)
	$(call pnr_script,$(ROOT)/flow/check_grid.tcl,GRID_DB=$(PARTITION)/final.odb GRID_NETS="VDD VSS" \
	  GRID_REPORT_DIR=$(PARTITION))
	$(call report_clocks,final,1)
	cp $(CHANNEL_RESULTS)/6_final.def $@

$(PARTITION)/final.v $(PARTITION)/final.gds $(PARTITION)/final_clocks.rpt: $(PARTITION)/final.def ;

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The router's abstract gives the wire that leaves each pin as an
# obstruction with no net, at which the next level's router holds its own
# wire into the pin to the spacing of another net. That wire is moved into
# the pin's port, and the obstruction is cut back to the layer's spacing
# from it.
# Only the first 2 um of a pin wire join the port. In run R31 a partition
# pin wire that jogged to two more tracks near the edge gave the top's
# router a way in 25 um inside the partition, and four scan_out[5] nets
# overflowed the blocked gcells on their way there.
PIN_PORT_REACH = 2.0

# $(call pin_ports,SOURCE,RAW,FOLDER,LEF)
define pin_ports
$(call pnr_script,$(ROOT)/flow/pin_wires.tcl,$(1) PIN_WIRES_OUT=$(3)/pin_wires.txt)
python3 -B $(ROOT)/flow/abstract_pins.py --lef $(2) --pin-wires $(3)/pin_wires.txt \
  --tech $(ROUTER_TECH_LEF) --reach $(PIN_PORT_REACH) --out $(4)
python3 $(ROOT)/flow/check_abstract.py --lef $(4) --tech $(ROUTER_TECH_LEF)
endef

# $(call write_abstract,FOLDER,LEF[,DB])
define write_abstract
$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(or $(3),$(1)/final.odb) VIEW_LEF=$(1)/abstract_raw.lef)
$(call pin_ports,PIN_WIRES_DB=$(or $(3),$(1)/final.odb),$(1)/abstract_raw.lef,$(1),$(2))
endef

# The top reads the routed partition. Each corner's view is written in a
# session of its own (timing_view.tcl).
$(PARTITION)/abstract.stamp: FORCE $(PARTITION)/final.def
	@$(STAMP) $@ $(PNR_VALUES) PIN_PORT_REACH=$(PIN_PORT_REACH) -- $(ABSTRACT_INPUTS)

$(PARTITION)/pca_channel.lef: $(PARTITION)/abstract.stamp
	$(call write_abstract,$(PARTITION),$@)

VIEW_STAMPS = $(addprefix $(PARTITION)/view_,$(addsuffix .stamp,slow typ fast))
VIEW_FILES  = $(addprefix $(PARTITION)/pca_channel_,$(addsuffix .lib,slow typ fast))

$(VIEW_STAMPS): $(PARTITION)/view_%.stamp: FORCE $(PARTITION)/final.def
	@$(STAMP) $@ $(PNR_VALUES) CORNER=$* $(call corner_rc,$*) \
	  -- $(PARTITION)/final.odb $(SDC_pca_channel) $(ROOT)/flow/timing_view.tcl $(ROOT)/flow/fill_extraction.tcl \
	  $(ROOT)/flow/corner_rc.tcl $(RC_RULES_$*) $(call CORNER_LIBS,$*) $(PNR_FILES)

$(VIEW_FILES): $(PARTITION)/pca_channel_%.lib: $(PARTITION)/view_%.stamp
	$(call pnr_script,$(ROOT)/flow/timing_view.tcl,VIEW_DB=$(PARTITION)/final.odb \
	  VIEW_SDC=$(SDC_pca_channel) VIEW_NAME=pca_channel_$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(call CORNER_LIBS,$*)" $(call corner_rc,$*))

# Sign-off extracts both levels without the fill, so the top's sign-off
# reads views of the partition extracted the same way. Read with the fill,
# the slow view gave the top a minimum period 0.078 ns short at the
# partition's clock pin, a path that the partition's own sign-off passes
# (run R27). The flow and make measure keep the views above, with the fill.
SIGNOFF_VIEWS       = $(PARTITION)/signoff_views
SIGNOFF_VIEW_STAMPS = $(addprefix $(SIGNOFF_VIEWS)/view_,$(addsuffix .stamp,slow typ fast))
SIGNOFF_VIEW_FILES  = $(addprefix $(SIGNOFF_VIEWS)/pca_channel_,$(addsuffix .lib,slow typ fast))

$(SIGNOFF_VIEW_STAMPS): $(SIGNOFF_VIEWS)/view_%.stamp: FORCE $(PARTITION)/final.def
	@mkdir -p $(SIGNOFF_VIEWS)
	@$(STAMP) $@ $(PNR_VALUES) CORNER=$* FILL_EXTRACTION=remove $(call corner_rc,$*) \
	  -- $(PARTITION)/final.odb $(SDC_pca_channel) $(ROOT)/flow/timing_view.tcl $(ROOT)/flow/fill_extraction.tcl \
	  $(ROOT)/flow/corner_rc.tcl $(RC_RULES_$*) $(call CORNER_LIBS,$*) $(PNR_FILES)

$(SIGNOFF_VIEW_FILES): $(SIGNOFF_VIEWS)/pca_channel_%.lib: $(SIGNOFF_VIEWS)/view_%.stamp
	$(call pnr_script,$(ROOT)/flow/timing_view.tcl,FILL_EXTRACTION=remove VIEW_DB=$(PARTITION)/final.odb \
	  VIEW_SDC=$(SDC_pca_channel) VIEW_NAME=pca_channel_$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(call CORNER_LIBS,$*)" $(call corner_rc,$*))

# ----------------------------------------------------------------------------
# Plan views
# ----------------------------------------------------------------------------

# Views of the partition with its plan fill (flow/fill.mk), which the top
# is placed, clocked and routed against. They are written as the release
# views are, from the filled database, which gives the same views as the
# finished one.
PLAN_VIEW_STAMPS = $(addprefix $(PARTITION_PLAN)/view_,$(addsuffix .stamp,slow typ fast))
PLAN_VIEW_FILES  = $(addprefix $(PARTITION_PLAN)/pca_channel_,$(addsuffix .lib,slow typ fast))

.PHONY: plan-pca_channel
plan-pca_channel: $(PLAN_VIEWS) $(PARTITION_PLAN)/final_clocks.rpt ;

$(PARTITION_PLAN)/abstract.stamp: FORCE $(PARTITION_PLAN)/fill.odb
	@$(STAMP) $@ $(PNR_VALUES) PIN_PORT_REACH=$(PIN_PORT_REACH) \
	  -- $(PARTITION_PLAN)/fill.odb $(ROOT)/flow/write_views.tcl $(PIN_PORT_FILES) $(PNR_FILES)

$(PARTITION_PLAN)/pca_channel.lef: $(PARTITION_PLAN)/abstract.stamp
	$(call write_abstract,$(PARTITION_PLAN),$@,$(PARTITION_PLAN)/fill.odb)

$(PLAN_VIEW_STAMPS): $(PARTITION_PLAN)/view_%.stamp: FORCE $(PARTITION_PLAN)/fill.odb
	@$(STAMP) $@ $(PNR_VALUES) CORNER=$* $(call corner_rc,$*) \
	  -- $(PARTITION_PLAN)/fill.odb $(SDC_pca_channel) $(ROOT)/flow/timing_view.tcl $(ROOT)/flow/fill_extraction.tcl \
	  $(ROOT)/flow/corner_rc.tcl $(RC_RULES_$*) $(call CORNER_LIBS,$*) $(PNR_FILES)

$(PLAN_VIEW_FILES): $(PARTITION_PLAN)/pca_channel_%.lib: $(PARTITION_PLAN)/view_%.stamp
	$(call pnr_script,$(ROOT)/flow/timing_view.tcl,VIEW_DB=$(PARTITION_PLAN)/fill.odb \
	  VIEW_SDC=$(SDC_pca_channel) VIEW_NAME=pca_channel_$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(call CORNER_LIBS,$*)" $(call corner_rc,$*))

$(PARTITION_PLAN)/clocks.stamp: FORCE $(PARTITION_PLAN)/fill.odb
	@$(STAMP) $@ $(PNR_VALUES) -- $(PARTITION_PLAN)/fill.odb $(PARTITION)/clock_offsets.txt $(SDC_pca_channel) \
	  $(addprefix $(ROOT)/flow/,report_clocks.tcl pin_arrival.tcl fill_extraction.tcl) \
	  $(call CORNER_LIBS,slow) $(call CORNER_LIBS,fast) $(PNR_FILES)

$(PARTITION_PLAN)/final_clocks.rpt: $(PARTITION_PLAN)/clocks.stamp
	$(call report_clocks,final,1,$(PARTITION_PLAN)/fill.odb,$(PARTITION_PLAN))
