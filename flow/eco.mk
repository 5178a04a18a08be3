# ============================================================================
# eco.mk : metal-only ECO of the partition on spare cells
# ============================================================================

# The released database and its files are read and never written. The ECO
# builds its RTL copy, synthesis, layout and views under ECO, and the top
# is judged from there with its own released layout.
ECO_NAME   ?= rehearsal
ECO_PATCH  ?= $(ROOT)/eco/$(ECO_NAME).patch
ECO        ?= $(BUILD)/eco
ECO_BASE   ?= $(PARTITION)
ECO_TOP    ?= $(BUILD)/pca_top
ECO_SPARES ?= spare_*

# Hold of the change is kept by placement estimates, which read about 15 ps
# worse than sign-off on the rehearsal's path.
ECO_HOLD_MARGIN ?= 0.05
ECO_HOLD_STEPS  ?= 6

# Fill is cleared this far around the pins of each rerouted net.
ECO_FILL_MARGIN ?= 10

ECO_PARTITION   = $(ECO)/pca_channel
ECO_TOP_VARIANT = $(ECO)/pca_top
ECO_RESULTS     = $(ECO_PARTITION)/orfs/results/ihp-sg13g2/pca_channel/$(ECO_NAME)
ECO_TOP_RESULTS = $(ECO_TOP_VARIANT)/orfs/results/ihp-sg13g2/pca_top/$(ECO_NAME)

# The ECO's scripts serve none of the released stages.
ECO_SCRIPTS   = $(addprefix $(ROOT)/flow/,eco.mk eco_route.tcl eco_change.py)
SIDE_SCRIPTS += $(ECO_SCRIPTS)

# Routing layers as the flow's settings give them
ECO_LAYERS = $(foreach bound,MIN MAX,$(bound)_ROUTING_LAYER=$(shell \
               sed -n 's/^export $(bound)_ROUTING_LAYER *= *//p' $(ROOT)/flow/common.mk))

.PHONY: eco-rehearsal eco-rehearsal-signoff eco-rehearsal-top eco-rehearsal-measure eco-rehearsal-pins eco-rehearsal-record
eco-rehearsal: $(ECO_PARTITION)/final.def $(addprefix $(ECO_PARTITION)/,pca_channel.lef \
                 pca_channel_slow.lib pca_channel_typ.lib pca_channel_fast.lib) \
               $(ECO_TOP_VARIANT)/final.gds

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------

ECO_RTL_FILES = $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP)

$(ECO)/rtl.stamp: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ -- $(ECO_RTL_FILES) $(ECO_PATCH)

# The patch applies without fuzz, or the copy is not made.
$(ECO)/rtl/patched.txt: $(ECO)/rtl.stamp
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp -r $(ROOT)/rtl/. $(ECO)/rtl/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO) -i $(ECO_PATCH) > $@

ECO_SYNTH_RTL = RTL_COMMON='$$(sort $$(wildcard $(ECO)/rtl/common/*.sv))' \
                RTL_CHANNEL='$$(sort $$(wildcard $(ECO)/rtl/channel/*.sv))' \
                RTL_TOP='$$(sort $$(wildcard $(ECO)/rtl/top/*.sv))'

# ECO is set again for the inner make, whose build folder is the ECO's, so
# that this rule does not match there and call itself.
$(ECO_PARTITION)/synth.v: $(ECO)/rtl/patched.txt FORCE
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile BUILD=$(ECO) ECO=$(ECO)/inner $(ECO_SYNTH_RTL) $@

# ----------------------------------------------------------------------------
# Change on spare kinds
# ----------------------------------------------------------------------------

$(ECO_PARTITION)/change.stamp: FORCE $(ECO_PARTITION)/synth.v $(ECO_BASE)/synth.v
	@$(STAMP) $@ -- $(ECO_BASE)/synth.v $(ECO_PARTITION)/synth.v $(ROOT)/flow/eco_change.py $(KIT_LIB) $(SRAM_LIB)

$(ECO_PARTITION)/change.tcl: $(ECO_PARTITION)/change.stamp
	python3 $(ROOT)/flow/eco_change.py --released $(ECO_BASE)/synth.v \
	  --patched $(ECO_PARTITION)/synth.v --lib $(KIT_LIB) --lib $(SRAM_LIB) --out $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The change is routed on the released database and written as the fill
# stage of a flow variant of its own, from which the flow's final report
# and GDS merge write the variant's final files.
$(ECO_PARTITION)/final.stamp: FORCE $(ECO_PARTITION)/change.tcl $(ECO_BASE)/final.def
	@$(STAMP) $@ $(PNR_VALUES) $(GDS_VALUES) ECO_SPARES='$(ECO_SPARES)' \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_STEPS=$(ECO_HOLD_STEPS) \
	  ECO_FILL_MARGIN=$(ECO_FILL_MARGIN) 'settings=$(FILL_SETTINGS)' \
	  -- $(ECO_BASE)/final.odb $(ECO_BASE)/final.sdc $(ECO_PARTITION)/change.tcl \
	  $(addprefix $(ROOT)/flow/,eco_route.tcl fastroute.tcl common.mk check_gds.py) $(FILL_SCRIPTS) $(FILL_RULES_FILE) \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl $(call CORNER_LIBS,slow) $(call CORNER_LIBS,fast) \
	  $(ROOT)/tools/eco.mk $(CHANNEL_CONFIG) $(KIT_VIEWS) $(PNR_FILES)

$(ECO_PARTITION)/final.def: $(ECO_PARTITION)/final.stamp
	rm -rf $(ECO_PARTITION)/orfs
	mkdir -p $(ECO_RESULTS)
	$(call pnr_script,$(ROOT)/flow/eco_route.tcl,ECO_DB=$(ECO_BASE)/final.odb \
	  ECO_CHANGE=$(ECO_PARTITION)/change.tcl ECO_SPARES='$(ECO_SPARES)' $(ECO_LAYERS) \
	  ECO_SDC=$(ECO_BASE)/final.sdc ECO_LIBS_SLOW="$(call CORNER_LIBS,slow)" \
	  ECO_LIBS_FAST="$(call CORNER_LIBS,fast)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_HOLD_STEPS=$(ECO_HOLD_STEPS) \
	  ECO_DRC=$(ECO_PARTITION)/eco_drc.rpt ECO_REPORT=$(ECO_PARTITION)/eco.rpt \
	  ECO_FILL_MARGIN=$(ECO_FILL_MARGIN) ECO_FILL_REGIONS=$(ECO_PARTITION)/fill_regions.txt \
	  ECO_OUT_DB=$(ECO_PARTITION)/routed.odb) > $(ECO_PARTITION)/eco.log 2>&1 \
	  || { tail -20 $(ECO_PARTITION)/eco.log; exit 1; }
	cat $(ECO_PARTITION)/eco.rpt
	python3 $(ROOT)/flow/fill_rules.py $(FILL_RULES_FILE) $(ECO_PARTITION)/fill_rules.json $(FILL_LAYERS_pca_channel)
	$(call pnr_script,$(ROOT)/flow/metal_fill.tcl,$(FILL_SETTINGS) FILL_LAYERS="$(FILL_LAYERS_pca_channel)" \
	  FILL_RULES=$(ECO_PARTITION)/fill_rules.json FILL_AREAS=$(ECO_PARTITION)/fill_regions.txt \
	  FILL_DB_IN=$(ECO_PARTITION)/routed.odb FILL_DB_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  FILL_REPORT=$(ECO_PARTITION)/fill.rpt) > $(ECO_PARTITION)/fill.log 2>&1 \
	  || { tail -20 $(ECO_PARTITION)/fill.log; exit 1; }
	cat $(ECO_PARTITION)/fill.rpt
	cp $(ECO_BASE)/final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call orfs_variant,pca_channel,$(ECO),$(ECO_NAME),$(SDC_pca_channel),do-6_report do-gds)
	$(call check_gds,$(ECO_RESULTS)/6_final.gds,$(ECO_RESULTS)/6_final.def,pca_channel)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_PARTITION)/final.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_PARTITION)/final.sdc
	cp $(ECO_RESULTS)/6_final.v   $(ECO_PARTITION)/final.v
	$(call device_fill,$(ECO_RESULTS)/6_final.gds,$(ECO_PARTITION)/final.gds,pca_channel)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_PARTITION)/final.odb $(ECO_PARTITION)/final.v $(ECO_PARTITION)/final.gds: $(ECO_PARTITION)/final.def ;

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# As in the released flow, each corner's view is written in a session of
# its own.
$(ECO_PARTITION)/pca_channel.lef: $(ECO_PARTITION)/final.def
	$(call write_abstract,$(ECO_PARTITION),$@)

ECO_VIEW_STAMPS = $(addprefix $(ECO_PARTITION)/view_,$(addsuffix .stamp,slow typ fast))

$(ECO_VIEW_STAMPS): $(ECO_PARTITION)/view_%.stamp: FORCE $(ECO_PARTITION)/final.def
	@$(STAMP) $@ $(PNR_VALUES) CORNER=$* $(call corner_rc,$*) \
	  -- $(ECO_PARTITION)/final.odb $(SDC_pca_channel) $(ROOT)/flow/timing_view.tcl $(ROOT)/flow/fill_extraction.tcl \
	  $(ROOT)/flow/corner_rc.tcl $(RC_RULES_$*) $(call CORNER_LIBS,$*) $(PNR_FILES)

$(ECO_PARTITION)/pca_channel_%.lib: $(ECO_PARTITION)/view_%.stamp
	$(call pnr_script,$(ROOT)/flow/timing_view.tcl,VIEW_DB=$(ECO_PARTITION)/final.odb \
	  VIEW_SDC=$(SDC_pca_channel) VIEW_NAME=pca_channel_$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(call CORNER_LIBS,$*)" $(call corner_rc,$*))

# The top's ECO sign-off reads views without the fill, as the released
# top's does.
ECO_SIGNOFF_VIEWS = $(ECO_PARTITION)/signoff_views
ECO_SIGNOFF_VIEW_FILES = $(addprefix $(ECO_SIGNOFF_VIEWS)/pca_channel_,$(addsuffix .lib,slow typ fast))

$(ECO_SIGNOFF_VIEWS)/view_%.stamp: FORCE $(ECO_PARTITION)/final.def
	@mkdir -p $(ECO_SIGNOFF_VIEWS)
	@$(STAMP) $@ $(PNR_VALUES) CORNER=$* FILL_EXTRACTION=remove $(call corner_rc,$*) \
	  -- $(ECO_PARTITION)/final.odb $(SDC_pca_channel) $(ROOT)/flow/timing_view.tcl $(ROOT)/flow/fill_extraction.tcl \
	  $(ROOT)/flow/corner_rc.tcl $(RC_RULES_$*) $(call CORNER_LIBS,$*) $(PNR_FILES)

$(ECO_SIGNOFF_VIEWS)/pca_channel_%.lib: $(ECO_SIGNOFF_VIEWS)/view_%.stamp
	$(call pnr_script,$(ROOT)/flow/timing_view.tcl,FILL_EXTRACTION=remove VIEW_DB=$(ECO_PARTITION)/final.odb \
	  VIEW_SDC=$(SDC_pca_channel) VIEW_NAME=pca_channel_$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(call CORNER_LIBS,$*)" $(call corner_rc,$*))

# ----------------------------------------------------------------------------
# Top with the changed partition
# ----------------------------------------------------------------------------

# The top's released layout is linked in, and only its GDS is merged again
# with the changed partition's.
ECO_TOP_LINKS = final.def final.odb final.v final.sdc final_clocks.rpt

$(ECO_TOP_VARIANT)/final.stamp: FORCE $(ECO_TOP)/final.def $(ECO_PARTITION)/final.def \
                                $(ECO_PARTITION)/pca_channel.lef
	@mkdir -p $(ECO_TOP_VARIANT)
	@$(STAMP) $@ $(PNR_VALUES) $(GDS_VALUES) \
	  -- $(ECO_TOP)/final.def $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/pca_channel.lef \
	  $(ROOT)/flow/pca_top/config.mk $(ROOT)/flow/common.mk $(ROOT)/flow/check_gds.py $(FILL_SCRIPTS) \
	  $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(ROOT)/tools/eco.mk $(PNR_FILES)

$(ECO_TOP_VARIANT)/final.gds: $(ECO_TOP_VARIANT)/final.stamp
	rm -rf $(ECO_TOP_VARIANT)/orfs
	mkdir -p $(ECO_TOP_RESULTS) $(subst /results/,/logs/,$(ECO_TOP_RESULTS))
	$(foreach file,$(ECO_TOP_LINKS),ln -sfn $(ECO_TOP)/$(file) $(ECO_TOP_VARIANT)/$(file);)
	cp $(ECO_TOP)/final.def $(ECO_TOP_RESULTS)/6_final.def
	$(call orfs_variant,pca_top,$(ECO),$(ECO_NAME),$(SDC_pca_top),do-gds)
	$(call check_gds_blocks,$(ECO_TOP_RESULTS)/6_final.gds,$(ECO_TOP_RESULTS)/6_final.def,pca_top,pca_channel)
	$(call device_fill,$(ECO_TOP_RESULTS)/6_final.gds,$@,pca_top)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The partition's ECO configuration first, since the top reads its run.
# A rehearsal on another routed partition passes its folder as ECO_BASE,
# which the frozen check then starts from.
ECO_SIGNOFF_FLAGS ?=
ECO_SIGNOFF_OUT   ?= $(BUILD)/signoff/pca_channel_eco
project_path       = $(patsubst $(ROOT)/%,%,$(abspath $(1)))

eco-rehearsal-signoff: eco-rehearsal
	cd $(ROOT) && signoff run signoff/pca_channel_eco.toml -j $(NUM_CORES) \
	  -D base=$(call project_path,$(ECO_BASE)) -D eco=$(call project_path,$(ECO)) \
	  $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# The top runs at most as many jobs as the released top's sign-off.
ECO_TOP_JOBS = $(if $(filter 1 2 3,$(NUM_CORES)),$(NUM_CORES),$(SIGNOFF_JOBS_pca_top))

# The top's DRC is most of its run, so it may be run last into a folder of
# its own (ECO_TOP_OUT=build/signoff/pca_top_eco_drc, with --only drc).
ECO_TOP_OUT ?= $(BUILD)/signoff/pca_top_eco

eco-rehearsal-top: eco-rehearsal $(ECO_SIGNOFF_VIEW_FILES)
	cd $(ROOT) && signoff run signoff/pca_top_eco.toml -j $(ECO_TOP_JOBS) \
	  $(ECO_SIGNOFF_FLAGS) --out $(ECO_TOP_OUT)

# The project's measurements read the changed partition and the top's
# released layout, each extracted at every corner. The grid's currents are
# those of the two ECO sign-off runs, which must come first.
eco-rehearsal-measure: eco-rehearsal
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile BUILD=$(ECO) \
	  EM_RUN_pca_channel=$(ECO_SIGNOFF_OUT) EM_RUN_pca_top=$(ECO_TOP_OUT) measure

# The changed partition must keep the pin plan in its routed DEF and its
# abstract, and the top that reads it keeps its own.
eco-rehearsal-pins: eco-rehearsal
	mkdir -p $(ECO)/pins
	$(call pin_check,$(ECO)/pins/pca_channel,--plan $(PIN_PLAN_pca_channel) \
	  --def $(ECO_PARTITION)/final.def --lef $(ECO_PARTITION)/pca_channel.lef)
	$(call pin_check,$(ECO)/pins/pca_top,--plan $(PIN_PLAN_pca_top) --def $(ECO_TOP_VARIANT)/final.def)

# ----------------------------------------------------------------------------
# Run record
# ----------------------------------------------------------------------------

# The record's figures and verdicts are rewritten below its marker line
# from the last runs, and the text above it is kept.
ECO_RECORD ?= $(ROOT)/runs/r20_eco_rehearsal.rst

eco-rehearsal-record:
	python3 $(ROOT)/flow/eco_record.py --eco-report $(ECO_PARTITION)/eco.rpt \
	  --partition $(ECO_SIGNOFF_OUT)/report.json \
	  $(addprefix --top ,$(wildcard $(BUILD)/signoff/pca_top_eco*/report.json)) \
	  --measure $(sort $(wildcard $(ECO)/measure/*/*.log)) --record $(ECO_RECORD)
