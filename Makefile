# ============================================================================
# Makefile : Rectorite-PCA implementation by level and stage
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/equiv.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS = pca_channel pca_top

comma := ,
space := $(subst ,, )

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_COMMON  ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv))
RTL_CHANNEL ?= $(sort $(wildcard $(ROOT)/rtl/channel/*.sv))
RTL_TOP     ?= $(sort $(wildcard $(ROOT)/rtl/top/*.sv))

RTL_pca_channel = $(RTL_COMMON) $(RTL_CHANNEL)
RTL_pca_top     = $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP)

BLACKBOXES_pca_channel =
BLACKBOXES_pca_top     = pca_channel

SDC_DIR ?= $(ROOT)/constraints
SDC_pca_channel = $(SDC_DIR)/pca_channel.func.sdc
SDC_pca_top     = $(SDC_DIR)/pca_top.func.sdc

# Views of the placed partition that the top reads
PARTITION       = $(BUILD)/pca_channel
PARTITION_VIEWS = $(PARTITION)/pca_channel.lef $(PARTITION)/pca_channel_slow.lib \
                  $(PARTITION)/pca_channel_fast.lib $(PARTITION)/pca_channel_typ.lib

VIEWS_pca_channel =
VIEWS_pca_top     = $(PARTITION_VIEWS)

LIBS_pca_channel = $(KIT_LIB) $(SRAM_LIB)
LIBS_pca_top     = $(KIT_LIB) $(SRAM_LIB) $(PARTITION)/pca_channel_slow.lib

CORNER_slow      = slow_1p08V_125C
CORNER_fast      = fast_1p32V_m40C
CORNER_typ       = typ_1p20V_25C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_CORNER_typ  = typ_1p20V_25C

KIT_VIEWS = $(TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
            $(foreach corner,slow fast typ,\
              $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_$(corner)).lib \
              $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_$(corner)).lib)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stage depends on a stamp that holds the sha256 of every input and the
# settings that matter. The stamp is rewritten only when one of them
# changes, so a stage reruns on an edit and not on a touch.
STAMP = $(ROOT)/flow/stamp.sh

# Scripts that one stage alone reads are kept out of the other stage's
# stamp. Any other flow script counts for both.
FLOW_SCRIPTS     = $(sort $(wildcard $(ROOT)/flow/*.tcl $(ROOT)/flow/*.mk $(ROOT)/flow/$(1)/*))
SIDE_SCRIPTS     = $(addprefix $(ROOT)/flow/,check_floorplan.tcl check_placed.tcl check_routed.tcl \
                     timing_view.tcl draw_layout.tcl write_netlist.tcl measure.mk dft.mk) \
                   $(wildcard $(ROOT)/flow/measure_*.tcl)
FLOORPLAN_ONLY   = $(addprefix $(ROOT)/flow/,rows.tcl tracks.tcl scan_swap.tcl \
                     $(addprefix $(1)/,floorplan.tcl macros.tcl pdn.tcl pins.tcl))
PLACE_ONLY       = $(addprefix $(ROOT)/flow/,scan_stitch.tcl repair_timing.tcl report_place.tcl)
FLOORPLAN_INPUTS = $(filter-out $(SIDE_SCRIPTS) $(PLACE_ONLY),$(call FLOW_SCRIPTS,$(1)))
PLACE_INPUTS     = $(filter-out $(SIDE_SCRIPTS) $(call FLOORPLAN_ONLY,$(1)),$(call FLOW_SCRIPTS,$(1)))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan place images
all: place
synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
images:    $(addprefix image-,$(LEVELS))

.PHONY: $(foreach stage,synth floorplan place image check-floorplan,$(addprefix $(stage)-,$(LEVELS)))
$(addprefix synth-,$(LEVELS)):           synth-%:           $(BUILD)/%/synth.v ;
$(addprefix floorplan-,$(LEVELS)):       floorplan-%:       $(BUILD)/%/floorplan.def ;
$(addprefix place-,$(LEVELS)):           place-%:           $(BUILD)/%/placed.def ;
$(addprefix image-,$(LEVELS)):           image-%:           $(ROOT)/doc/images/%_placed.png ;
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/placed.def
	$(call pnr_script,$(ROOT)/flow/check_floorplan.tcl,CHECK_LEVEL=$* CHECK_DB=$(BUILD)/$*/placed.odb \
	  CHECK_SDC=$(BUILD)/$*/placed.sdc CHECK_BUILD=$(BUILD)/$* CHECK_CONFIG=$(ROOT)/flow/$*/config.mk)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/%/synth.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_VALUES) LEVEL=$* 'BLACKBOXES=$(BLACKBOXES_$*)' \
	  -- $(RTL_$*) $(SDC_$*) $(SYNTH_FILES)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*,$(SDC_$*),$(RTL_$*),$(BLACKBOXES_$*))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(BUILD)/%/floorplan.stamp: FORCE $(BUILD)/%/synth.v $$(VIEWS_$$*)
	@$(STAMP) $@ $(PNR_VALUES) LEVEL=$* \
	  -- $(BUILD)/$*/synth.v $(SDC_$*) $(VIEWS_$*) \
	  $(call FLOORPLAN_INPUTS,$*) $(KIT_VIEWS) $(PNR_FILES)

$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.stamp
	rm -rf $(BUILD)/$*/orfs
	$(call orfs,$*,$(SDC_$*),floorplan)
	cp $(call results,$*)/2_floorplan.odb $(BUILD)/$*/floorplan.odb
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(BUILD)/$*/floorplan.odb VIEW_DEF=$@)

$(BUILD)/%/placed.stamp: FORCE $(BUILD)/%/floorplan.def $$(VIEWS_$$*)
	@$(STAMP) $@ $(PNR_VALUES) LEVEL=$* \
	  -- $(BUILD)/$*/floorplan.odb $(BUILD)/$*/sync_first.txt $(SDC_$*) $(VIEWS_$*) \
	  $(call PLACE_INPUTS,$*) $(KIT_VIEWS) $(PNR_FILES)

# The placement steps start again from the saved floorplan, so that a change
# of the placement scripts alone leaves the floorplan as it is.
$(BUILD)/%/placed.def: $(BUILD)/%/placed.stamp
	rm -f $(call results,$*)/3_* $(call orfs_logs,$*)/3_*
	$(call orfs,$*,$(SDC_$*),do-place)
	cp $(call results,$*)/3_place.odb $(BUILD)/$*/placed.odb
	cp $(call results,$*)/3_place.sdc $(BUILD)/$*/placed.sdc
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(BUILD)/$*/placed.odb VIEW_DEF=$@)
	$(call pnr_script,$(ROOT)/flow/report_place.tcl,REPORT_DB=$(BUILD)/$*/placed.odb \
	  REPORT_SDC=$(BUILD)/$*/placed.sdc REPORT_LIBS="$(LIBS_$*)" REPORT_FILE=$(BUILD)/$*/placed.rpt)

# ----------------------------------------------------------------------------
# Back end and measurements
# ----------------------------------------------------------------------------

# The partition's clock tree, routing, GDS and views for the top, and the
# project's own measurements of the targets that sign-off does not judge
include $(ROOT)/flow/backend.mk
include $(ROOT)/flow/backend_top.mk
include $(ROOT)/flow/measure.mk
include $(ROOT)/flow/dft.mk

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Cells narrower than about two pixels are left out of a picture, so it is
# drawn with 2000 pixels on its long side and then halved.
DRAW_WIDTH = 2000

KIT_LEFS = $(TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
           $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
IMAGE_LEFS_pca_channel = $(KIT_LEFS)
IMAGE_LEFS_pca_top     = $(KIT_LEFS) $(PARTITION)/pca_channel.lef

$(BUILD)/%/image.stamp: FORCE $(BUILD)/%/placed.def $$(VIEWS_$$*)
	@$(STAMP) $@ $(IMAGE_VALUES) DRAW_WIDTH=$(DRAW_WIDTH) \
	  -- $(BUILD)/$*/placed.def $(IMAGE_LEFS_$*) $(ROOT)/flow/draw_layout.tcl $(ROOT)/tools/flow.mk

$(ROOT)/doc/images/%_placed.png: $(BUILD)/%/image.stamp
	mkdir -p $(dir $@)
	$(call draw,$(ROOT)/flow/draw_layout.tcl,DRAW_DEF=$(BUILD)/$*/placed.def DRAW_LEFS="$(IMAGE_LEFS_$*)" \
	  DRAW_PNG=$(BUILD)/$*/placed_large.png DRAW_WIDTH=$(DRAW_WIDTH),$(BUILD)/$*/image.log)
	$(call halve,$(BUILD)/$*/placed_large.png,$@)

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Every level is built to GDS, then judged by the sign-off command one level
# at a time (the partition first, since the top reads its run), and then by
# the project's own measurements. A failing level does not stop the others.
# The top runs four jobs at most, because a part of the DRC deck's extra
# rules held 15.6 GB on the top's GDS. SIGNOFF_FLAGS=--record records a run.
SIGNOFF_JOBS_pca_channel = $(NUM_CORES)
SIGNOFF_JOBS_pca_top     = 4
SIGNOFF_FLAGS           ?=

.PHONY: signoff handoff
signoff: $(addprefix finish-,$(LEVELS))
	status=0; \
	for level in $(LEVELS); do \
	  jobs=$(SIGNOFF_JOBS_pca_channel); \
	  if [ $$level = pca_top ]; then jobs=$(SIGNOFF_JOBS_pca_top); fi; \
	  cd $(ROOT) && signoff run signoff/$$level.toml -j $$jobs $(SIGNOFF_FLAGS) || status=1; \
	done; \
	python3 $(ROOT)/flow/ir_budget.py --top $(BUILD)/signoff/pca_top \
	  --partition $(BUILD)/signoff/pca_channel || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	exit $$status

# Supply feed points in both sign-off configurations, from the top's layout.
# The partition's points depend on where the top's straps cross it, so the
# partition's sign-off is run again after this.
.PHONY: power-feeds
power-feeds: $(BUILD)/pca_top/final.def
	$(call pnr_script,$(ROOT)/flow/power_feeds.tcl,FEEDS_LEFS="$(KIT_LEFS) $(PARTITION)/pca_channel.lef" \
	  FEEDS_DEF=$(BUILD)/pca_top/final.def FEEDS_NETS="VDD VSS" FEEDS_PARTITION=pca_channel \
	  FEEDS_TOP_CONFIG=$(ROOT)/signoff/pca_top.toml FEEDS_PARTITION_CONFIG=$(ROOT)/signoff/pca_channel.toml)

# Views for chip integration, one folder a level
HANDOFF = $(BUILD)/handoff

handoff: $(addprefix finish-,$(LEVELS)) measure-flat
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/final.def $(HANDOFF)/$$level/; \
	  cp $(ROOT)/constraints/$$level.func.sdc $(ROOT)/constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	  cp $(MEASURE)/flat/$$level.spef $(HANDOFF)/$$level/; \
	done
	cp $(PARTITION)/pca_channel.lef $(PARTITION)/pca_channel_slow.lib $(PARTITION)/pca_channel_typ.lib \
	  $(PARTITION)/pca_channel_fast.lib $(HANDOFF)/pca_channel/

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF   ?= signoff
CI         = $(BUILD)/ci
CI_BUDGET ?= 9600

# Steps in running order. A step written STEP:NEEDED runs only once NEEDED
# has passed in the same run, and fails otherwise. Mutants come last
# because they repeat every bench run many times.
CI_STEPS = lock model cases \
           $(foreach level,$(LEVELS),bench-$(level)) \
           place \
           $(foreach check,early floorplan placed,$(foreach level,$(LEVELS),$(check)-$(level):place)) \
           route:place \
           $(foreach check,routed-slow routed-fast equiv,$(foreach level,$(LEVELS),$(check)-$(level):route)) \
           $(foreach level,$(LEVELS),mutants-$(level):bench-$(level))

.PHONY: ci $(addprefix ci-,$(foreach step,$(CI_STEPS),$(firstword $(subst :, ,$(step)))))
ci:
	@MAKE="$(MAKE)" CI_BUDGET=$(CI_BUDGET) $(ROOT)/flow/ci_steps.sh $(CI)/logs $(CI_STEPS)

ci-lock:
	cd $(ROOT) && $(SIGNOFF) lock

ci-model:
	cd $(ROOT) && python3 model/test_model.py

# The generators write beside their own copy of the model, so the committed
# files are compared and never rewritten.
ci-cases:
	rm -rf $(CI)/generated
	mkdir -p $(CI)/generated/model $(CI)/generated/rtl
	cp $(ROOT)/model/*.py $(CI)/generated/model/
	python3 $(CI)/generated/model/gen_cases.py
	python3 $(CI)/generated/model/gen_twiddles.py $(CI)/generated/rtl/pca_fft_twiddle_rom.sv
	diff -r $(CI)/generated/tests/cases $(ROOT)/tests/cases
	diff $(CI)/generated/rtl/pca_fft_twiddle_rom.sv $(ROOT)/rtl/top/pca_fft_twiddle_rom.sv

# Sign-off runs of a few checks end SIGNOFF PARTIAL at best.
# $(call signoff_partial,LEVEL,OPTIONS,OUT,CHECKS)
define signoff_partial
mkdir -p $(CI)
cd $(ROOT) && $(SIGNOFF) run signoff/$(1).toml -j $(NUM_CORES) $(2) --out $(CI)/$(3) \
  > $(CI)/$(3).log 2>&1; echo $$? > $(CI)/$(3).status; cat $(CI)/$(3).log
python3 $(ROOT)/flow/ci_verdict.py $(CI)/$(3) $(4)
endef

$(addprefix ci-bench-,$(LEVELS)): ci-bench-%:
	$(call signoff_partial,$*,--only lock$(comma)design$(comma)bench$(comma)coverage,bench-$*,lock design bench coverage)

$(addprefix ci-mutants-,$(LEVELS)): ci-mutants-%:
	$(call signoff_partial,$*,--only mutants,mutants-$*,mutants)

ci-place: place ;

$(addprefix ci-early-,$(LEVELS)): ci-early-%: $(BUILD)/%/placed.def
	$(call signoff_partial,$*,--early build/$*/placed.def,early-$*,lock sdc constrained exceptions)

# The floorplan check may miss a target that signoff/pending lists under
# LEVEL/floorplan/ITEM, and fails on any other miss.
$(addprefix ci-floorplan-,$(LEVELS)): ci-floorplan-%: $(BUILD)/%/placed.def
	mkdir -p $(CI)
	$(MAKE) --no-print-directory check-floorplan-$* > $(CI)/floorplan-$*.log 2>&1; \
	  echo $$? > $(CI)/floorplan-$*.status; cat $(CI)/floorplan-$*.log
	python3 $(ROOT)/flow/ci_pending.py $(ROOT)/signoff/pending $*/floorplan \
	  $(CI)/floorplan-$*.log $(CI)/floorplan-$*.status

$(addprefix ci-placed-,$(LEVELS)): ci-placed-%: $(BUILD)/%/placed.def
	$(call pnr_script,$(ROOT)/flow/check_placed.tcl,CHECK_DB=$(BUILD)/$*/placed.odb \
	  CHECK_REPORT=$(BUILD)/$*/placed_check.rpt)

ci-route: $(addprefix finish-,$(LEVELS)) ;

# A router marker or a negative slack passes only when signoff/pending lists
# it under LEVEL/routed/ITEM.
ROUTED_LIBS_pca_channel = $(call CORNER_LIBS,$(1))
ROUTED_LIBS_pca_top     = $(call CORNER_LIBS,$(1)) $(PARTITION)/pca_channel_$(1).lib

define routed_check
mkdir -p $(CI)
$(call pnr_script,$(ROOT)/flow/check_routed.tcl,CHECK_DB=$(BUILD)/$(1)/final.odb \
  CHECK_SDC=$(BUILD)/$(1)/final.sdc CHECK_CORNER=$(2) CHECK_LIBS="$(call ROUTED_LIBS_$(1),$(2))" \
  CHECK_DRC=$(call orfs_reports,$(1))/5_route_drc.rpt \
  CHECK_REPORT=$(CI)/routed-$(2)-$(1).rpt) > $(CI)/routed-$(2)-$(1).log 2>&1; \
  echo $$? > $(CI)/routed-$(2)-$(1).status; cat $(CI)/routed-$(2)-$(1).log
python3 $(ROOT)/flow/ci_pending.py $(ROOT)/signoff/pending $(1)/routed \
  $(CI)/routed-$(2)-$(1).log $(CI)/routed-$(2)-$(1).status
endef

$(addprefix ci-routed-slow-,$(LEVELS)): ci-routed-slow-%: $(BUILD)/%/final.def
	$(call routed_check,$*,slow)

$(addprefix ci-routed-fast-,$(LEVELS)): ci-routed-fast-%: $(BUILD)/%/final.def
	$(call routed_check,$*,fast)

$(addprefix ci-equiv-,$(LEVELS)): ci-equiv-%: $(BUILD)/%/final.def
	$(call equivalence,$*,$(BUILD)/$*/final.odb)

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
