# ============================================================================
# pins.mk : pin plan as a stage input, and its checks
# ============================================================================

# The plan's path is read from each level's config.mk, which the flow reads
# too, so the stamps follow the file that the pin script places from.
pin_plan = $(or $(subst $$(PCA_ROOT),$(ROOT),$(shell sed -n 's/^export *PIN_PLAN *= *//p' \
             $(ROOT)/flow/$(1)/config.mk)),$(error flow/$(1)/config.mk sets no PIN_PLAN))

PIN_PLAN_pca_channel := $(call pin_plan,pca_channel)
PIN_PLAN_pca_top     := $(call pin_plan,pca_top)

SIDE_SCRIPTS += $(ROOT)/flow/pins.mk

PIN_CHECK = python3 $(ROOT)/flow/check_pins.py

# ----------------------------------------------------------------------------
# Routed layouts
# ----------------------------------------------------------------------------

# PINS_BUILD names the build folder of another run, e.g. a release's.
PINS_BUILD    ?= $(BUILD)
PINS_LOGS      = $(BUILD)/pins
PINS_DEFS      = $(foreach level,$(LEVELS),$(PINS_BUILD)/$(level)/final.def)
PINS_ABSTRACT  = $(PINS_BUILD)/pca_channel/pca_channel.lef

# $(call pin_check,LOG,ARGUMENTS) keeps the output in LOG and its status
# beside it, and fails after printing it.
define pin_check
$(PIN_CHECK) $(2) > $(1).log 2>&1; echo $$? > $(1).status; cat $(1).log
test "$$(cat $(1).status)" = 0
endef

.PHONY: check-pins check-pins-handoff probe-pins-check ci-pins
check-pins: $(PINS_DEFS) $(PINS_ABSTRACT)
	mkdir -p $(PINS_LOGS)
	$(call pin_check,$(PINS_LOGS)/pca_channel,--plan $(PIN_PLAN_pca_channel) \
	  --def $(PINS_BUILD)/pca_channel/final.def --lef $(PINS_ABSTRACT))
	$(call pin_check,$(PINS_LOGS)/pca_top,--plan $(PIN_PLAN_pca_top) --def $(PINS_BUILD)/pca_top/final.def)

ci-pins: check-pins ;

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Every abstract in the hand-off folders must hold its level's pins, and
# handoff-check runs this before it reads the views back.
check-pins-handoff:
	mkdir -p $(PINS_LOGS)
	$(call pin_check,$(PINS_LOGS)/handoff_pca_channel,--plan $(PIN_PLAN_pca_channel) \
	  --lef $(HANDOFF)/pca_channel/pca_channel.lef)
	$(call pin_check,$(PINS_LOGS)/handoff_pca_top,--plan $(PIN_PLAN_pca_top) \
	  --lef $(HANDOFF)/pca_top/pca_top.lef)

handoff-check: check-pins-handoff

# ----------------------------------------------------------------------------
# Probe
# ----------------------------------------------------------------------------

# The check's own test: with PROBE_PIN one Metal3 track (0.42 um) north in a
# copy of the partition's plan, the check of the routed partition and its
# abstract must fail and name that pin alone.
PROBE_PIN ?= scan_in[0]

probe-pins-check: $(PINS_BUILD)/pca_channel/final.def $(PINS_ABSTRACT)
	mkdir -p $(PROBE)
	awk -F, -v OFS=, -v pin='$(PROBE_PIN)' '$$1 == pin { $$4 = sprintf("%.3f", $$4 + 0.42); \
	  $$6 = sprintf("%.3f", $$6 + 0.42); found++ } { print } END { exit found != 1 }' \
	  $(PIN_PLAN_pca_channel) > $(PROBE)/pins_moved.csv
	$(PIN_CHECK) --plan $(PROBE)/pins_moved.csv --def $(PINS_BUILD)/pca_channel/final.def \
	  --lef $(PINS_ABSTRACT) > $(PROBE)/pins_moved.log 2>&1; \
	  echo $$? > $(PROBE)/pins_moved.status; cat $(PROBE)/pins_moved.log
	test "$$(cat $(PROBE)/pins_moved.status)" = 1
	grep -qxF 'pins moved: $(PROBE_PIN)' $(PROBE)/pins_moved.log
	test "$$(grep -c '^FAIL   \(DEF\|LEF\) .*: 1 of [0-9]* pins differ' $(PROBE)/pins_moved.log)" = 2
	grep -qF '$(PROBE_PIN): at ' $(PROBE)/pins_moved.log
	@echo "probe-pins-check: the pin check fails on $(PROBE_PIN) one track north"
