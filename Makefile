# ============================================================================
# Makefile : Rectorite-PCA implementation by level and stage
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include $(ROOT)/tools/flow.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS = pca_channel pca_top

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

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan place
all: place
synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))

.PHONY: $(foreach stage,synth floorplan place check-floorplan,$(addprefix $(stage)-,$(LEVELS)))
$(addprefix synth-,$(LEVELS)):           synth-%:           $(BUILD)/%/synth.v ;
$(addprefix floorplan-,$(LEVELS)):       floorplan-%:       $(BUILD)/%/floorplan.def ;
$(addprefix place-,$(LEVELS)):           place-%:           $(BUILD)/%/placed.def ;
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/placed.def
	$(call pnr_script,$(ROOT)/flow/check_floorplan.tcl,CHECK_LEVEL=$* CHECK_DB=$(BUILD)/$*/placed.odb \
	  CHECK_SDC=$(BUILD)/$*/placed.sdc CHECK_BUILD=$(BUILD)/$* CHECK_CONFIG=$(ROOT)/flow/$*/config.mk)

# Later stages are not part of the flow yet, so they fail rather than pass.
LATER = $(foreach stage,cts route finish,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: $(LATER)
$(LATER):
	@echo "$@: stage not implemented"; exit 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/%/synth.v: $$(RTL_$$*) $$(SDC_$$*) $(ROOT)/tools/synth.tcl
	$(call synthesize,$*,$(SDC_$*),$(RTL_$*),$(BLACKBOXES_$*))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

FLOW_SCRIPTS = $(filter-out %/check_floorplan.tcl %/report_place.tcl %/timing_view.tcl,\
               $(wildcard $(ROOT)/flow/*.tcl $(ROOT)/flow/*.mk))
LEVEL_SCRIPTS = $(wildcard $(ROOT)/flow/$(1)/*)

$(BUILD)/%/floorplan.def: $(BUILD)/%/synth.v $$(VIEWS_$$*) $(FLOW_SCRIPTS) $$(call LEVEL_SCRIPTS,$$*)
	rm -rf $(BUILD)/$*/orfs
	$(call orfs,$*,$(SDC_$*),floorplan)
	cp $(call results,$*)/2_floorplan.odb $(BUILD)/$*/floorplan.odb
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(BUILD)/$*/floorplan.odb VIEW_DEF=$@)

$(BUILD)/%/placed.def: $(BUILD)/%/floorplan.def
	$(call orfs,$*,$(SDC_$*),place)
	cp $(call results,$*)/3_place.odb $(BUILD)/$*/placed.odb
	cp $(call results,$*)/3_place.sdc $(BUILD)/$*/placed.sdc
	$(call pnr_script,$(ROOT)/flow/write_views.tcl,VIEW_DB=$(BUILD)/$*/placed.odb VIEW_DEF=$@ \
	  $(if $(filter pca_channel,$*),VIEW_LEF=$(BUILD)/$*/$*.lef))
	$(call pnr_script,$(ROOT)/flow/report_place.tcl,REPORT_DB=$(BUILD)/$*/placed.odb \
	  REPORT_SDC=$(BUILD)/$*/placed.sdc REPORT_LIBS="$(LIBS_$*)" REPORT_FILE=$(BUILD)/$*/placed.rpt)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

$(PARTITION)/pca_channel.lef: $(PARTITION)/placed.def ;

$(PARTITION)/pca_channel_%.lib: $(PARTITION)/placed.def
	$(call pnr_script,$(ROOT)/flow/timing_view.tcl,VIEW_DB=$(PARTITION)/placed.odb \
	  VIEW_SDC=$(PARTITION)/placed.sdc VIEW_NAME=pca_channel_$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_$*).lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_$*).lib")

CORNER_slow      = slow_1p08V_125C
CORNER_fast      = fast_1p32V_m40C
CORNER_typ       = typ_1p20V_25C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_CORNER_typ  = typ_1p20V_25C

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
