# ============================================================================
# fill.mk : metal fill of both levels after routing
# ============================================================================

FILL_SCRIPTS  = $(addprefix $(ROOT)/flow/,fill.mk metal_fill.tcl fill_rules.py fill_rules.json fill_plan_rules.json \
                  device_fill.py)
SIDE_SCRIPTS += $(FILL_SCRIPTS) $(ROOT)/flow/fill_extraction.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Fill shapes and spacings (layout rules, sections 5.18, 5.23 and 5.26):
# Metal1 to Metal5 fill is 1 to 5 um wide and keeps 0.5 um to other fill.
# Metal1, Metal4 and Metal5 fill keeps 0.5 um to other metal. Metal2 and
# Metal3 fill keeps the rule's 0.42 um to it and takes squares of 1.5 to
# 5 um and bars of 5 by 1 um in both directions, since the die's global
# Metal2 and Metal3 density stood at 33.19% and 34.73% against the 35%
# minimum with the plan rules below (run R35). TopMetal fill is 5 to 10 um
# and keeps 3 um. The platform's rules, with 1.2 and 1.0 um and one size,
# left Metal2 of the partition at 21.7%. TopMetal2 is the top's alone, and
# the top fills it over the partitions as well.
FILL_RULES_FILE         = $(ROOT)/flow/fill_rules.json
FILL_LAYERS_pca_channel = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS_pca_top     = $(FILL_LAYERS_pca_channel) TopMetal2

# Keep-out regions, in um around each object: 2 um round the SRAMs at
# both levels. Spare groups keep Metal1 and Metal2 free for a metal-only
# change. Fill stays 2 um inside the die and 2 um off each partition, so
# fill of the two levels is at least 4 um apart.
FILL_MACRO_HALO = 2
FILL_SETTINGS = FILL_MACRO_HALO=$(FILL_MACRO_HALO) FILL_PIN_HALO=10 FILL_EDGE=2 \
                FILL_SPARE_LAYERS="Metal1 Metal2" FILL_SPARE_HALO=2 \
                FILL_PARTITION_MASTERS=pca_channel FILL_PARTITION_LAYERS="$(FILL_LAYERS_pca_channel)" \
                FILL_PARTITION_HALO=2

# Plan fill of the partition
# The top is placed, clocked and routed against views of the partition
# with its plan fill: the rules of flow/fill_plan_rules.json, which give
# Metal2 and Metal3 bars of 1 to 2 um across and 0.5 um to other metal,
# and a 10 um halo round the SRAMs. That is the fill of run R35, whose top
# passed every sign-off check but the global Metal2 and Metal3 density.
# The release fill above is the partition's last stage, so the top's fill,
# finish and sign-off and make measure read the partition as released,
# while a change to the fill alone does not place the top again. The top's
# placement answers even small changes of the views with another layout
# (run R35's density attempt). Sign-off extracts without fill (see
# SIGNOFF_VIEWS), so its partition views are the same for either fill.
FILL_PLAN_RULES_FILE = $(ROOT)/flow/fill_plan_rules.json
FILL_PLAN_HALO       = 10

# ----------------------------------------------------------------------------
# Fill stage
# ----------------------------------------------------------------------------

# $(call metal_fill,RULES,FOLDER,ROUTED,LAYERS)
define metal_fill
python3 $(ROOT)/flow/fill_rules.py $(1) $(2)/fill_rules.json $(4)
$(call pnr_script,$(ROOT)/flow/metal_fill.tcl,$(FILL_SETTINGS) FILL_LAYERS="$(4)" \
  FILL_RULES=$(2)/fill_rules.json FILL_DB_IN=$(3) FILL_DB_OUT=$(2)/fill.odb \
  FILL_REPORT=$(2)/fill.rpt) > $(2)/fill.log 2>&1 || { tail -20 $(2)/fill.log; exit 1; }
cat $(2)/fill.rpt
endef

.PHONY: $(addprefix fill-,$(LEVELS))
$(addprefix fill-,$(LEVELS)): fill-%: $(BUILD)/%/fill.odb ;

$(addprefix $(BUILD)/,$(addsuffix /fill.stamp,$(LEVELS))): $(BUILD)/%/fill.stamp: FORCE $(BUILD)/%/route.def
	@$(STAMP) $@ $(PNR_VALUES) LEVEL=$* 'settings=$(FILL_SETTINGS)' 'layers=$(FILL_LAYERS_$*)' \
	  -- $(BUILD)/$*/route.odb $(FILL_SCRIPTS) $(FILL_RULES_FILE) $(PNR_FILES)

$(addprefix $(BUILD)/,$(addsuffix /fill.odb,$(LEVELS))): $(BUILD)/%/fill.odb: $(BUILD)/%/fill.stamp
	$(call metal_fill,$(FILL_RULES_FILE),$(BUILD)/$*,$(BUILD)/$*/route.odb,$(FILL_LAYERS_$*))

$(PARTITION_PLAN)/fill.stamp $(PARTITION_PLAN)/fill.odb: private FILL_MACRO_HALO = $(FILL_PLAN_HALO)

$(PARTITION_PLAN)/fill.stamp: FORCE $(PARTITION)/route.def
	@mkdir -p $(PARTITION_PLAN)
	@$(STAMP) $@ $(PNR_VALUES) LEVEL=pca_channel 'settings=$(FILL_SETTINGS)' 'layers=$(FILL_LAYERS_pca_channel)' \
	  -- $(PARTITION)/route.odb $(addprefix $(ROOT)/flow/,metal_fill.tcl fill_rules.py) $(FILL_PLAN_RULES_FILE) \
	  $(PNR_FILES)

$(PARTITION_PLAN)/fill.odb: $(PARTITION_PLAN)/fill.stamp
	$(call metal_fill,$(FILL_PLAN_RULES_FILE),$(PARTITION_PLAN),$(PARTITION)/route.odb,$(FILL_LAYERS_pca_channel))

# ----------------------------------------------------------------------------
# Activ fill in the GDS
# ----------------------------------------------------------------------------

# Activ squares of 3.4 um at a 5 um pitch (layout rules, section 5.6) keep
# 1.1 um from every cell's outline, the Activ fill's spacing to GatPoly and
# Cont, and 10 um from the pins at the edges.
DEVICE_FILL_SETTINGS = -rd tile=3.4 -rd space=1.6 -rd cell_margin=1.1 -rd edge=2 -rd pin_margin=10

# $(call device_fill,STREAMED,GDS,TOP)
define device_fill
$(KLAYOUT) -b -r $(ROOT)/flow/device_fill.py -rd gds=$(1) -rd out=$(2) -rd topcell=$(3) \
  -rd report=$(basename $(2))_fill.rpt $(DEVICE_FILL_SETTINGS) > $(basename $(2))_fill.log 2>&1 \
  || { tail -20 $(basename $(2))_fill.log; exit 1; }
cat $(basename $(2))_fill.rpt
endef
