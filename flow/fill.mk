# ============================================================================
# fill.mk : metal fill of both levels after routing
# ============================================================================

FILL_SCRIPTS  = $(addprefix $(ROOT)/flow/,fill.mk metal_fill.tcl fill_rules.py fill_rules.json device_fill.py)
SIDE_SCRIPTS += $(FILL_SCRIPTS) $(ROOT)/flow/fill_extraction.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Fill shapes and spacings (layout rules, sections 5.18, 5.23 and 5.26):
# Metal1 to Metal5 fill is 1 to 5 um wide and keeps 0.5 um to fill and to
# other metal (0.42 um rule). TopMetal fill is 5 to 10 um and keeps 3 um.
# The platform's rules, with 1.2 and 1.0 um and one size, left Metal2 of
# the partition at 21.7% against the 35% minimum. TopMetal2 is the top's
# alone, and the top fills it over the partitions as well.
FILL_RULES_FILE         = $(ROOT)/flow/fill_rules.json
FILL_LAYERS_pca_channel = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS_pca_top     = $(FILL_LAYERS_pca_channel) TopMetal2

# Keep-out regions, in um around each object. The partition's SRAM halo
# is the placement halo. The top's is 2 um, because the top's global
# Metal2 density stood at 34.78% against the 35% minimum in run R32, where
# the partitions' added cells left their own fill 50,700 um2 of Metal2
# each below release 1.4's. Spare groups keep Metal1 and Metal2 free for a
# metal-only change. Fill stays 2 um inside the die and 2 um off each
# partition, so fill of the two levels is at least 4 um apart.
FILL_MACRO_HALO = 10
FILL_SETTINGS = FILL_MACRO_HALO=$(FILL_MACRO_HALO) FILL_PIN_HALO=10 FILL_EDGE=2 \
                FILL_SPARE_LAYERS="Metal1 Metal2" FILL_SPARE_HALO=2 \
                FILL_PARTITION_MASTERS=pca_channel FILL_PARTITION_LAYERS="$(FILL_LAYERS_pca_channel)" \
                FILL_PARTITION_HALO=2

# ----------------------------------------------------------------------------
# Fill stage
# ----------------------------------------------------------------------------

.PHONY: $(addprefix fill-,$(LEVELS))
$(addprefix fill-,$(LEVELS)): fill-%: $(BUILD)/%/fill.odb ;

$(BUILD)/pca_top/fill.stamp $(BUILD)/pca_top/fill.odb: private FILL_MACRO_HALO = 2

$(addprefix $(BUILD)/,$(addsuffix /fill.stamp,$(LEVELS))): $(BUILD)/%/fill.stamp: FORCE $(BUILD)/%/route.def
	@$(STAMP) $@ $(PNR_VALUES) LEVEL=$* 'settings=$(FILL_SETTINGS)' 'layers=$(FILL_LAYERS_$*)' \
	  -- $(BUILD)/$*/route.odb $(FILL_SCRIPTS) $(FILL_RULES_FILE) $(PNR_FILES)

$(addprefix $(BUILD)/,$(addsuffix /fill.odb,$(LEVELS))): $(BUILD)/%/fill.odb: $(BUILD)/%/fill.stamp
	python3 $(ROOT)/flow/fill_rules.py $(FILL_RULES_FILE) $(BUILD)/$*/fill_rules.json $(FILL_LAYERS_$*)
	$(call pnr_script,$(ROOT)/flow/metal_fill.tcl,$(FILL_SETTINGS) FILL_LAYERS="$(FILL_LAYERS_$*)" \
	  FILL_RULES=$(BUILD)/$*/fill_rules.json FILL_DB_IN=$(BUILD)/$*/route.odb FILL_DB_OUT=$@ \
	  FILL_REPORT=$(BUILD)/$*/fill.rpt) > $(BUILD)/$*/fill.log 2>&1 || { tail -20 $(BUILD)/$*/fill.log; exit 1; }
	cat $(BUILD)/$*/fill.rpt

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
