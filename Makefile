# ============================================================================
# Makefile : Rectorite-PCA implementation by level and stage
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/equiv.mk
include $(ROOT)/tools/eco.mk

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

# Views of the routed partition. The top is placed, clocked and routed
# against the plan views, those of the partition with its plan fill, and
# finished, measured and signed off with the release views (flow/fill.mk).
PARTITION       = $(BUILD)/pca_channel
PARTITION_VIEWS = $(PARTITION)/pca_channel.lef $(PARTITION)/pca_channel_slow.lib \
                  $(PARTITION)/pca_channel_fast.lib $(PARTITION)/pca_channel_typ.lib
PARTITION_PLAN  = $(PARTITION)/plan
PLAN_VIEWS      = $(patsubst $(PARTITION)/%,$(PARTITION_PLAN)/%,$(PARTITION_VIEWS))

VIEWS_pca_channel =
VIEWS_pca_top     = $(PLAN_VIEWS)

LIBS_pca_channel = $(KIT_LIB) $(SRAM_LIB)
LIBS_pca_top     = $(KIT_LIB) $(SRAM_LIB) $(PARTITION_PLAN)/pca_channel_slow.lib

CORNER_slow      = slow_1p08V_125C
CORNER_fast      = fast_1p32V_m40C
CORNER_typ       = typ_1p20V_25C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_CORNER_typ  = typ_1p20V_25C

# Parasitics by corner
# Sign-off extracts every corner with the flow platform's rules and scales
# the capacitance alone, by the factor below. The kit's min, nom and max
# rule sets give 2.1 to 2.5 times sign-off's capacitance, so none of them
# stands for a corner here.
RC_RULES_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_RULES_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_RULES_typ  = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_CAP_slow   = 1.12
RC_CAP_fast   = 0.88
RC_CAP_typ    = 1.00

# $(call corner_rc,CORNER)
corner_rc = RC_RULES=$(RC_RULES_$(1)) RC_CAP=$(RC_CAP_$(1))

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
# stamp. Any other flow script counts for both. The pin plan (flow/pins.mk)
# counts for both, since the placement checks the pins against it.
FLOW_SCRIPTS     = $(sort $(wildcard $(ROOT)/flow/*.tcl $(ROOT)/flow/*.mk $(ROOT)/flow/$(1)/*) \
                     $(PIN_PLAN_$(1)))
SIDE_SCRIPTS     = $(addprefix $(ROOT)/flow/,check_floorplan.tcl check_placed.tcl check_routed.tcl \
                     probe_idle_buffer.tcl timing_view.tcl draw_layout.tcl write_netlist.tcl power_feeds.tcl measure.mk dft.mk \
                     grid_drop.tcl check_mouth_vias.tcl probe_mouth_via.tcl drop.mk) \
                   $(wildcard $(ROOT)/flow/measure_*.tcl)
FLOORPLAN_ONLY   = $(addprefix $(ROOT)/flow/,rows.tcl tracks.tcl scan_swap.tcl \
                     $(addprefix $(1)/,floorplan.tcl macros.tcl pdn.tcl mouth_feeds.tcl pins.tcl))
PLACE_ONLY       = $(addprefix $(ROOT)/flow/,post_global_place.tcl spare_cells.tcl spare_plan.tcl \
                     scan_stitch.tcl repair_timing.tcl report_place.tcl pins_kept.tcl)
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
include $(ROOT)/flow/fill.mk
include $(ROOT)/flow/measure.mk
include $(ROOT)/flow/drop.mk
include $(ROOT)/flow/dft.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/flow/eco.mk
include $(ROOT)/flow/pins.mk
include $(ROOT)/flow/hold.mk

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

# The routed top for the README, small enough to open with the page
ROUTED_DRAW_WIDTH = 1200

$(BUILD)/pca_top/image_routed.stamp: FORCE $(BUILD)/pca_top/final.def $(PARTITION_VIEWS)
	@$(STAMP) $@ $(IMAGE_VALUES) DRAW_WIDTH=$(ROUTED_DRAW_WIDTH) \
	  -- $(BUILD)/pca_top/final.def $(IMAGE_LEFS_pca_top) $(ROOT)/flow/draw_layout.tcl $(ROOT)/tools/flow.mk

$(ROOT)/doc/images/pca_top_routed.png: $(BUILD)/pca_top/image_routed.stamp
	mkdir -p $(dir $@)
	$(call draw,$(ROOT)/flow/draw_layout.tcl,DRAW_DEF=$(BUILD)/pca_top/final.def DRAW_LEFS="$(IMAGE_LEFS_pca_top)" \
	  DRAW_PNG=$(BUILD)/pca_top/routed_large.png DRAW_WIDTH=$(ROUTED_DRAW_WIDTH),$(BUILD)/pca_top/image_routed.log)
	$(call halve,$(BUILD)/pca_top/routed_large.png,$@)

.PHONY: image-routed
image-routed: $(ROOT)/doc/images/pca_top_routed.png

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
signoff: $(addprefix finish-,$(LEVELS)) $(SIGNOFF_VIEW_FILES)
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
	  FEEDS_TOP_CONFIG=$(ROOT)/signoff/pca_top.settings.toml \
	  FEEDS_PARTITION_CONFIG=$(ROOT)/signoff/pca_channel.settings.toml)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The views for chip integration come from the databases of run HANDOFF_RUN
# and from the sign-off command's own exports of that run. No rule here
# depends on a stage target, so no stage is built again. A database that
# differs from the one sign-off read stops the hand-off at the gate.
HANDOFF          = $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_SCRIPT   = $(ROOT)/flow/handoff.py
HANDOFF_MODES    = func shift

ifneq ($(filter handoff handoff-check,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error HANDOFF_RUN is not set: name the signed-off run, e.g. make handoff HANDOFF_RUN=R10)
endif
endif

# A worktree that differs from its commit in anything that builds the design
# is named as such in every header.
HANDOFF_DIRS   = rtl constraints flow designs tools signoff
HANDOFF_COMMIT = $(shell cd $(ROOT) && git rev-parse --short HEAD)$(if $(shell cd $(ROOT) && \
                   git status --porcelain -- $(HANDOFF_DIRS)),-modified)

SIDE_SCRIPTS += $(addprefix $(ROOT)/flow/,mode_constraints.tcl read_views.tcl)

.PHONY: handoff handoff-check

# Sign-off gate
$(BUILD)/%/handoff_signoff.txt: FORCE
	python3 $(HANDOFF_SCRIPT) verify --root $(ROOT) --run $(HANDOFF_RUN) \
	  --report $(HANDOFF_SIGNOFF)/$*/report.json --out $@

# Constraints by mode
# Each mode's SDC is read on the routed layout with sign-off's slow SPEF and
# written again, so that the port budgets name their reference register and
# the file reads without the sign-off helper.
MODE_LEFS_pca_channel = $(KIT_LEFS)
MODE_LEFS_pca_top     = $(KIT_LEFS) $(PARTITION)/pca_channel.lef
MODE_LIBS_pca_channel = $(call CORNER_LIBS,slow)
MODE_LIBS_pca_top     = $(call CORNER_LIBS,slow) $(PARTITION)/pca_channel_slow.lib

mode_level = $(notdir $(patsubst %/,%,$(dir $(1))))
mode_name  = $(patsubst mode_%,%,$(basename $(notdir $(1))))

MODE_FILES  = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/mode_$(mode).sdc))
MODE_STAMPS = $(MODE_FILES:.sdc=.stamp)

$(MODE_STAMPS): FORCE $$(dir $$@)handoff_signoff.txt
	@$(STAMP) $@ $(PNR_VALUES) \
	  -- $(BUILD)/$(call mode_level,$@)/final.def $(SDC_DIR)/$(call mode_level,$@).$(call mode_name,$@).sdc \
	  $(HANDOFF_SIGNOFF)/$(call mode_level,$@)/parasitics/$(CORNER_slow).spef \
	  $(ROOT)/flow/mode_constraints.tcl $(MODE_LEFS_$(call mode_level,$@)) \
	  $(MODE_LIBS_$(call mode_level,$@)) $(PNR_FILES)

$(MODE_FILES): %.sdc: %.stamp
	$(call pnr_script,$(ROOT)/flow/mode_constraints.tcl,MODE_LEFS="$(MODE_LEFS_$(call mode_level,$@))" \
	  MODE_LIBS="$(MODE_LIBS_$(call mode_level,$@))" MODE_DEF=$(BUILD)/$(call mode_level,$@)/final.def \
	  MODE_SPEF=$(HANDOFF_SIGNOFF)/$(call mode_level,$@)/parasitics/$(CORNER_slow).spef \
	  MODE_SDC=$(SDC_DIR)/$(call mode_level,$@).$(call mode_name,$@).sdc MODE_OUT=$@)

# Hand-off contents
# $(call handoff_items,LEVEL,LEF,LIBERTY)
define handoff_items
--item $(1).gds $(BUILD)/$(1)/final.gds "layout (GDSII)" \
--item $(1).lef $(2) "abstract of the routed block" \
$(foreach corner,slow typ fast,--item $(1)_$(corner).lib $(3)_$(corner).lib \
  "timing model, $(corner) corner ($(CORNER_$(corner)))") \
--item $(1).v $(HANDOFF_SIGNOFF)/$(1)/layout/final.v "routed netlist as exported by sign-off" \
$(foreach corner,slow typ fast,--item $(1)_$(corner).spef \
  $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(CORNER_$(corner)).spef \
  "parasitics of sign-off, $(corner) corner ($(CORNER_$(corner)))") \
$(foreach mode,$(HANDOFF_MODES),--item $(1).$(mode).sdc $(BUILD)/$(1)/mode_$(mode).sdc \
  "$(mode) mode constraints (constraints/$(1).$(mode).sdc) resolved on the routed layout")
endef

HANDOFF_ITEMS_pca_channel = $(call handoff_items,pca_channel,$(PARTITION)/pca_channel.lef,$(PARTITION)/pca_channel)
HANDOFF_ITEMS_pca_top     = $(call handoff_items,pca_top,$(TOP)/pca_top.lef,$(TOP)/pca_top)
HANDOFF_SOURCES           = $(filter /%,$(subst ",,$(HANDOFF_ITEMS_$(1))))

# The partition's abstract and Liberty views were written from its final
# database, and everything else from the DEF that sign-off read.
HANDOFF_DATABASE_pca_channel = build/pca_channel/final.def and final.odb
HANDOFF_DATABASE_pca_top     = build/pca_top/final.def

# The partition's own views are the ones that the top's sign-off read, so
# the partition's folder waits for both gates.
HANDOFF_NEEDS_pca_channel = $(BUILD)/pca_top/handoff_signoff.txt
HANDOFF_NEEDS_pca_top     = $(TOP)/pca_top.lef $(TOP_VIEW_FILES)

$(HANDOFF)/%.stamp: FORCE $(BUILD)/%/handoff_signoff.txt $$(HANDOFF_NEEDS_$$*) \
                    $$(foreach mode,$$(HANDOFF_MODES),$(BUILD)/$$*/mode_$$(mode).sdc)
	@$(STAMP) $@ RUN=$(HANDOFF_RUN) COMMIT=$(HANDOFF_COMMIT) 'DATABASE=$(HANDOFF_DATABASE_$*)' \
	  'ITEMS=$(HANDOFF_ITEMS_$*)' \
	  -- $(call HANDOFF_SOURCES,$*) $(HANDOFF_SIGNOFF)/$*/report.json $(HANDOFF_SCRIPT)

$(HANDOFF)/%/manifest.tsv: $(HANDOFF)/%.stamp
	python3 $(HANDOFF_SCRIPT) assemble --root $(ROOT) --level $* --run $(HANDOFF_RUN) \
	  --commit $(HANDOFF_COMMIT) --report $(HANDOFF_SIGNOFF)/$*/report.json \
	  --database "$(HANDOFF_DATABASE_$*)" --out $(HANDOFF)/$* $(HANDOFF_ITEMS_$*)

# View checks
# Every Liberty, the netlist, the slow SPEF and both modes' SDC are read
# back, and the clock-to-output of a few outputs must fall from the
# slow to the fast view.
HANDOFF_PORTS_pca_channel = col_valid col_data[0] cpi_ready
HANDOFF_PORTS_pca_top     = res_valid res_data[0] axi_rvalid axi_rdata[0]
HANDOFF_READ_LEFS_pca_channel = $(KIT_LEFS) $(HANDOFF)/pca_channel/pca_channel.lef
HANDOFF_READ_LEFS_pca_top     = $(KIT_LEFS) $(HANDOFF)/pca_channel/pca_channel.lef
HANDOFF_READ_LIBS_pca_channel = $(call CORNER_LIBS,slow)
HANDOFF_READ_LIBS_pca_top     = $(call CORNER_LIBS,slow) $(HANDOFF)/pca_channel/pca_channel_slow.lib

# One session a mode, because the timing engine crashed in its arrival
# search with both modes' port budgets read into one session.
# $(call handoff_read,LEVEL,MODE)
define handoff_read
$(call pnr_script,$(ROOT)/flow/read_views.tcl,READ_LEFS="$(HANDOFF_READ_LEFS_$(1))" \
  READ_LIBS="$(HANDOFF_READ_LIBS_$(1))" READ_VIEWS="$(addprefix $(HANDOFF)/$(1)/$(1)_,slow.lib typ.lib fast.lib)" \
  READ_NETLIST=$(HANDOFF)/$(1)/$(1).v READ_TOP=$(1) READ_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef \
  READ_SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc READ_ABSTRACT=$(HANDOFF)/$(1)/$(1).lef) \
  > $(BUILD)/$(1)/handoff_read_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/handoff_read_$(2).log; exit 1; }
grep -q "^read back: 3 timing views" $(BUILD)/$(1)/handoff_read_$(2).log
@echo "CHECK $(1) $(2): views read back, every loaded driver annotated"
endef

# $(call handoff_check,LEVEL)
define handoff_check
python3 $(HANDOFF_SCRIPT) check --folder $(HANDOFF)/$(1) --level $(1) --run $(HANDOFF_RUN) \
  --def $(BUILD)/$(1)/final.def $(foreach port,$(HANDOFF_PORTS_$(1)),--port '$(port)')
$(foreach mode,$(HANDOFF_MODES),$(call handoff_read,$(1),$(mode))
)
endef

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.tsv)
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(call handoff_check,pca_channel)
	$(call handoff_check,pca_top)

# ----------------------------------------------------------------------------
# Partition testbench
# ----------------------------------------------------------------------------

# pca_channel at LANES = 8 through its own ports, one simulation for each
# run (Rectorite-PCA testbench, section 8)
PARTITION_BENCH      ?= $(BUILD)/partition_bench
PARTITION_BENCH_RTL  ?= $(RTL_pca_channel)
PARTITION_BENCH_RUNS  = gaps release delays

.PHONY: bench-partition
bench-partition: $(addprefix bench-partition-,$(PARTITION_BENCH_RUNS))

bench-partition-%:
	rm -rf $(PARTITION_BENCH)/$*
	$(call simulate,pca_channel_tb,$(PARTITION_BENCH)/$*,bench,$(PARTITION_BENCH_RTL) \
	  $(ROOT)/tb/partition/pca_channel_tb.sv,^PARTITION BENCH PASS $*$$,,test=$*)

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
           $(foreach level,$(LEVELS),bench-$(level)) partition \
           place \
           $(foreach check,early floorplan placed,$(foreach level,$(LEVELS),$(check)-$(level):place)) \
           route:place pins:route \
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
# files are compared and never rewritten. The patches among the cases are
# probe inputs written by hand.
ci-cases:
	rm -rf $(CI)/generated
	mkdir -p $(CI)/generated/model $(CI)/generated/rtl
	cp $(ROOT)/model/*.py $(CI)/generated/model/
	python3 $(CI)/generated/model/gen_cases.py
	python3 $(CI)/generated/model/gen_twiddles.py $(CI)/generated/rtl/pca_fft_twiddle_rom.sv
	diff -r -x '*.patch' $(CI)/generated/tests/cases $(ROOT)/tests/cases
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

ci-partition: bench-partition ;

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

# The routed check's own test: on a copy of the routed partition whose
# first non-spare buffer drives nothing, check_routed.tcl must fail and
# name that buffer.
PROBE = $(BUILD)/probe
.PHONY: probe-routed-check
probe-routed-check: $(PARTITION)/final.def
	mkdir -p $(PROBE)
	$(call pnr_script,$(ROOT)/flow/probe_idle_buffer.tcl,PROBE_DB=$(PARTITION)/final.odb \
	  PROBE_OUT=$(PROBE)/idle_buffer.odb PROBE_NAME=$(PROBE)/idle_buffer.txt)
	$(call pnr_script,$(ROOT)/flow/check_routed.tcl,CHECK_DB=$(PROBE)/idle_buffer.odb \
	  CHECK_SDC=$(PARTITION)/final.sdc CHECK_CORNER=slow CHECK_LIBS="$(call CORNER_LIBS,slow)" \
	  CHECK_DRC=$(call orfs_reports,pca_channel)/5_route_drc.rpt \
	  CHECK_REPORT=$(PROBE)/idle_buffer.rpt) > $(PROBE)/idle_buffer.log 2>&1; \
	  echo $$? > $(PROBE)/idle_buffer.status; cat $(PROBE)/idle_buffer.log
	test "$$(cat $(PROBE)/idle_buffer.status)" != 0
	grep -q "^FAIL   buffers driving a load .*such as $$(cat $(PROBE)/idle_buffer.txt)$$" $(PROBE)/idle_buffer.log
	@echo "probe-routed-check: the routed check fails on $$(cat $(PROBE)/idle_buffer.txt)"

# The corner-turn write queue never fills (Rectorite-PCA testbench, section
# 3.3). Channel 0 runs case write_queue once for each release of res_ready in
# WRITE_QUEUE_RELEASES, in core cycles after window 126 starts, and every
# run must match the model with fewer than eight entries queued.
WRITE_QUEUE_RELEASES ?= $(shell seq 296 6 404)
WRITE_QUEUE_RTL      ?= $(RTL_pca_top)
WRITE_QUEUE_DIR      ?= $(PROBE)/write_queue
WRITE_QUEUE_SCRIPT    = $(ROOT)/tb/write_queue_probe.py

.PHONY: probe-write-queue probe-write-queue-bad
probe-write-queue:
	rm -rf $(WRITE_QUEUE_DIR)
	mkdir -p $(WRITE_QUEUE_DIR)/tests/cases
	python3 $(WRITE_QUEUE_SCRIPT) case $(WRITE_QUEUE_DIR)/tests/cases
	printf '+test=write_queue +release=%s +period_ns=7.692\n' $(WRITE_QUEUE_RELEASES) > $(WRITE_QUEUE_DIR)/lanes.txt
	$(call simulate_lanes,pca_tb,$(WRITE_QUEUE_DIR),$(WRITE_QUEUE_RTL) $(ROOT)/tb/pca_tb.sv,FUNCTIONAL WRITE_QUEUE_PROBE,$(WRITE_QUEUE_DIR)/lanes.txt)
	python3 $(WRITE_QUEUE_SCRIPT) verdict $(WRITE_QUEUE_DIR) $(WRITE_QUEUE_RELEASES)

# The probe's own test: on a copy of the RTL patched by
# tests/cases/write_queue_hold.patch, whose queue head waits for every
# column read to end, the probe must fail with a full queue.
WRITE_QUEUE_BAD       = $(PROBE)/write_queue_bad
WRITE_QUEUE_BAD_PATCH = $(ROOT)/tests/cases/write_queue_hold.patch

probe-write-queue-bad:
	rm -rf $(WRITE_QUEUE_BAD)
	mkdir -p $(WRITE_QUEUE_BAD)/rtl
	cp -r $(ROOT)/rtl/. $(WRITE_QUEUE_BAD)/rtl/
	patch -p1 -F0 --no-backup-if-mismatch -d $(WRITE_QUEUE_BAD) -i $(WRITE_QUEUE_BAD_PATCH)
	$(MAKE) --no-print-directory probe-write-queue WRITE_QUEUE_DIR=$(WRITE_QUEUE_BAD)/probe \
	  WRITE_QUEUE_RTL="$(subst $(ROOT)/rtl/,$(WRITE_QUEUE_BAD)/rtl/,$(RTL_pca_top))" \
	  > $(WRITE_QUEUE_BAD)/probe.log 2>&1; echo $$? > $(WRITE_QUEUE_BAD)/probe.status; \
	  cat $(WRITE_QUEUE_BAD)/probe.log
	test "$$(cat $(WRITE_QUEUE_BAD)/probe.status)" != 0
	grep -q "^release .* peak 8 .*FAIL" $(WRITE_QUEUE_BAD)/probe.log
	grep -q "^write queue probe: FAIL at release" $(WRITE_QUEUE_BAD)/probe.log
	@echo "probe-write-queue-bad: the probe fails when the queue head waits for every column read"

# Every reset clears its registers at a rising edge of the clock that
# samples them (Rectorite-PCA testbench, section 3.5). Run reset_edges
# lowers each reset port alone and together at 16 offsets across a cfg_clk
# cycle, and fails on a clear that falls between edges.
RESET_EDGES_RTL ?= $(RTL_pca_top)
RESET_EDGES_DIR ?= $(PROBE)/reset_edges

.PHONY: probe-reset-edges probe-reset-edges-bad
probe-reset-edges:
	rm -rf $(RESET_EDGES_DIR)
	$(call simulate,pca_tb,$(RESET_EDGES_DIR),rtl,$(RESET_EDGES_RTL) $(ROOT)/tb/pca_tb.sv,^BENCH PASS$$,FUNCTIONAL RESET_EDGE_PROBE,test=reset_edges period_ns=7.692)

# The probe's own test: on a copy of the RTL patched by
# tests/cases/reset_async.patch, in which the configuration and sample
# resets clear their registers as soon as the ports fall, the probe must
# fail on both.
RESET_EDGES_BAD       = $(PROBE)/reset_edges_bad
RESET_EDGES_BAD_PATCH = $(ROOT)/tests/cases/reset_async.patch

probe-reset-edges-bad:
	rm -rf $(RESET_EDGES_BAD)
	mkdir -p $(RESET_EDGES_BAD)/rtl
	cp -r $(ROOT)/rtl/. $(RESET_EDGES_BAD)/rtl/
	patch -p1 -F0 --no-backup-if-mismatch -d $(RESET_EDGES_BAD) -i $(RESET_EDGES_BAD_PATCH)
	$(MAKE) --no-print-directory probe-reset-edges RESET_EDGES_DIR=$(RESET_EDGES_BAD)/probe \
	  RESET_EDGES_RTL="$(subst $(ROOT)/rtl/,$(RESET_EDGES_BAD)/rtl/,$(RTL_pca_top))" \
	  > $(RESET_EDGES_BAD)/probe.log 2>&1; echo $$? > $(RESET_EDGES_BAD)/probe.status; \
	  cat $(RESET_EDGES_BAD)/probe.log
	test "$$(cat $(RESET_EDGES_BAD)/probe.status)" != 0
	grep -q "MISMATCH register file cleared .* after a rising edge of cfg_clk" $(RESET_EDGES_BAD)/probe.log
	grep -q "MISMATCH channel 0 capture cleared .* after a rising edge of smp_clk" $(RESET_EDGES_BAD)/probe.log
	@echo "probe-reset-edges-bad: the probe fails when a reset clears its registers between edges"

# The abstract check's own test: the router's abstract as written, with each
# pin's wire among the obstructions, must fail at scan_in[0].
.PHONY: probe-abstract-check
probe-abstract-check: $(PARTITION)/pca_channel.lef
	mkdir -p $(PROBE)
	python3 $(ROOT)/flow/check_abstract.py --lef $(PARTITION)/abstract_raw.lef --tech $(ROUTER_TECH_LEF) \
	  --show 200 > $(PROBE)/abstract_raw.log 2>&1; echo $$? > $(PROBE)/abstract_raw.status; \
	  cat $(PROBE)/abstract_raw.log
	test "$$(cat $(PROBE)/abstract_raw.status)" = 1
	grep -q '^FAIL   scan_in\[0\] .* Metal3 obstruction .* at 0.000 um' $(PROBE)/abstract_raw.log
	@echo "probe-abstract-check: the abstract check fails on the router's own abstract"

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
