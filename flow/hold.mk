# ============================================================================
# hold.mk : classes of the top's hold cells by repaired path
# ============================================================================

HOLD = $(BUILD)/hold

SIDE_SCRIPTS += $(addprefix $(ROOT)/flow/,hold.mk hold_classes.tcl hold_summary.tcl)

.PHONY: hold-classes

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# HOLD_BUILD may name another build folder, such as a kept run's, which is
# only read. Each view times every hold cell's worst path at the fast corner
# in both modes:
#   top             the top with the partition's views, sign-off's libraries
#                   and parasitics (min RC, no fill), and the slow corner for
#                   setup through the same cells
#   flat            both levels flat with sign-off's libraries and parasitics
#   flat_kit        the same with the kit's cell libraries, which make
#                   measure reads
#   measure         make measure's flat parasitics (nominal RC, fill)
#   measure_nofill  make measure-nofill's flat parasitics (nominal RC)
HOLD_BUILD ?= $(BUILD)
HOLD_RUN   ?= unnamed
HOLD_VIEWS ?= top flat flat_kit measure measure_nofill
HOLD_MODES  = func shift

HOLD_SPEF = $(HOLD_BUILD)/signoff/$(1)/parasitics/$(CORNER_$(2)).spef

HOLD_KIND_top            = top
HOLD_KIND_flat           = flat
HOLD_KIND_flat_kit       = flat
HOLD_KIND_measure        = flat
HOLD_KIND_measure_nofill = flat

HOLD_LIBS_top            = $(SKEW_LIBS_fast) $(HOLD_BUILD)/pca_channel/pca_channel_fast.lib
HOLD_LIBS_flat           = $(SKEW_LIBS_fast)
HOLD_LIBS_flat_kit       = $(MEASURE_LIBS_fast)
HOLD_LIBS_measure        = $(MEASURE_LIBS_fast)
HOLD_LIBS_measure_nofill = $(MEASURE_LIBS_fast)

HOLD_SPEFS_top            = $(call HOLD_SPEF,pca_top,fast) -
HOLD_SPEFS_flat           = $(call HOLD_SPEF,pca_top,fast) $(call HOLD_SPEF,pca_channel,fast)
HOLD_SPEFS_flat_kit       = $(HOLD_SPEFS_flat)
HOLD_SPEFS_measure        = $(HOLD_BUILD)/measure/flat/pca_top.fast.spef $(HOLD_BUILD)/measure/flat/pca_channel.fast.spef
HOLD_SPEFS_measure_nofill = $(HOLD_BUILD)/measure_nofill/flat/pca_top.fast.spef \
                            $(HOLD_BUILD)/measure_nofill/flat/pca_channel.fast.spef

# A chain may be cut back only while its worst path keeps this floor in
# every view, the release's flat hold at the fast corner.
HOLD_FLOOR = 0.011

# Taking a cell out also changes the slew into the next stage, which the
# surplus estimate does not see. It moved one chain's path by 8 ps in run
# R22, so each path keeps this much over the floor.
HOLD_GUARD = 0.010

# ----------------------------------------------------------------------------
# Sessions and summary
# ----------------------------------------------------------------------------

# $(call hold_session,VIEW,MODE,FOLDER,SETTINGS)
define hold_session
$(call pnr_script,$(ROOT)/flow/hold_classes.tcl,HOLD_VIEW=$(HOLD_KIND_$(1)) HOLD_MODE=$(2) \
  HOLD_NAMES='$(MEASURE_HOLD_NAMES)' HOLD_CELLS="$(MEASURE_HOLD_CELLS)" \
  HOLD_PARTITION=pca_channel HOLD_SRAM=$(MEASURE_SRAM) HOLD_SDC=$(SDC_DIR)/pca_top.$(2).sdc \
  HOLD_FAST_LIBS="$(HOLD_LIBS_$(1))" \
  HOLD_SLOW_LIBS="$(SKEW_LIBS_slow) $(HOLD_BUILD)/pca_channel/pca_channel_slow.lib" \
  HOLD_DB=$(HOLD_BUILD)/pca_top/final.odb \
  HOLD_FAST_SPEF=$(call HOLD_SPEF,pca_top,fast) HOLD_SLOW_SPEF=$(call HOLD_SPEF,pca_top,slow) \
  HOLD_TOP_NETLIST=$(HOLD_BUILD)/pca_top/final.v HOLD_PARTITION_NETLIST=$(HOLD_BUILD)/pca_channel/final.v \
  HOLD_TOP_SPEF=$(word 1,$(HOLD_SPEFS_$(1))) HOLD_PARTITION_SPEF=$(word 2,$(HOLD_SPEFS_$(1))) \
  HOLD_COPIES="$(MEASURE_COPIES)" HOLD_TABLE=$(3)/$(1).$(2).csv $(4)) \
  > $(3)/$(1).$(2).log 2>&1 || { tail -5 $(3)/$(1).$(2).log; status=1; }; \
grep -E "^HOLD " $(3)/$(1).$(2).log; \

endef

# $(call hold_sessions,FOLDER,SETTINGS)
hold_sessions = $(foreach view,$(HOLD_VIEWS),$(foreach mode,$(HOLD_MODES),$(call hold_session,$(view),$(mode),$(1),$(2))))

hold-classes:
	@mkdir -p $(HOLD); status=0; \
	rm -f $(HOLD)/*.csv $(HOLD)/*.paths $(HOLD)/*.area $(HOLD)/*.rpt $(HOLD)/*.surplus; \
	$(call hold_sessions,$(HOLD)) \
	tclsh $(ROOT)/flow/hold_summary.tcl --run $(HOLD_RUN) --floor $(HOLD_FLOOR) --guard $(HOLD_GUARD) --dir $(HOLD) \
	  --views "$(HOLD_VIEWS)" --modes "$(HOLD_MODES)" || status=1; \
	exit $$status

# The surplus is checked in every view and mode with its cells taken out
# together, and the worst path through each of them must keep the floor.
# Paths through no hold cell do not change and are not judged here.
HOLD_SURPLUS      ?= $(HOLD)/hold_classes.surplus
HOLD_SURPLUS_DIR  ?= $(HOLD)/surplus

.PHONY: hold-surplus probe-hold-surplus
hold-surplus:
	@test -s $(HOLD_SURPLUS) || { echo "no surplus list $(HOLD_SURPLUS): run make hold-classes"; exit 1; }
	@rm -rf $(HOLD_SURPLUS_DIR); mkdir -p $(HOLD_SURPLUS_DIR); status=0; \
	$(call hold_sessions,$(HOLD_SURPLUS_DIR),HOLD_DROP=$(HOLD_SURPLUS) HOLD_FLOOR=$(HOLD_FLOOR)) \
	if [ $$status = 0 ]; then echo "hold-surplus: $$(wc -l < $(HOLD_SURPLUS)) cells out, every path through them keeps $(HOLD_FLOOR) ns in every view"; \
	else echo "hold-surplus: FAIL"; fi; exit $$status

# The check's own test: with every hold cell of the top taken out, the
# surplus check must fail.
probe-hold-surplus:
	@test -s $(HOLD)/top.func.csv || { echo "no $(HOLD)/top.func.csv: run make hold-classes"; exit 1; }
	mkdir -p $(PROBE)
	awk -F, 'NR > 1 {print $$1}' $(HOLD)/top.func.csv > $(PROBE)/hold_every_cell.txt
	$(MAKE) --no-print-directory hold-surplus HOLD_SURPLUS=$(PROBE)/hold_every_cell.txt \
	  HOLD_SURPLUS_DIR=$(PROBE)/hold_surplus > $(PROBE)/hold_surplus.log 2>&1; \
	  echo $$? > $(PROBE)/hold_surplus.status; cat $(PROBE)/hold_surplus.log
	test "$$(cat $(PROBE)/hold_surplus.status)" != 0
	grep -q "^HOLD FAIL " $(PROBE)/hold_surplus.log
	@echo "probe-hold-surplus: the surplus check fails with every hold cell taken out"
