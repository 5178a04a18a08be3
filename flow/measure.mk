# ============================================================================
# measure.mk : project measurements of the clock and area targets
# ============================================================================

MEASURE = $(BUILD)/measure

.PHONY: measure $(addprefix measure-,$(LEVELS))

# ----------------------------------------------------------------------------
# Targets and inputs
# ----------------------------------------------------------------------------

# Flat hold at the fast corner (MEASURE_FLAT_HOLD_MIN) is held to release
# 1.2's floor, with fill and without it.
MEASURE_TARGETS = MEASURE_INSERTION_MAX=5.1 MEASURE_SKEW_MAX=0.6 MEASURE_PIN_SPREAD_MAX=0.15 \
                  MEASURE_OFFSET_TOLERANCE=0.15 MEASURE_OFFSET_MAX=1.2 MEASURE_HOLD_AREA_MAX=2.0 \
                  MEASURE_CHANNEL_MAX=40 MEASURE_FLAT_HOLD_MIN=0.011

MEASURE_UTILIZATION_pca_channel = 62
MEASURE_UTILIZATION_pca_top     = 60

MEASURE_DB_pca_channel ?= $(BUILD)/pca_channel/final.odb
MEASURE_DB_pca_top     ?= $(BUILD)/pca_top/final.odb

MEASURE_CLOCKS_pca_channel = core_clk smp_clk
MEASURE_CLOCKS_pca_top     = core_clk cfg_clk

# Label, pins, plan in ns and pin count of each scheduled offset
MEASURE_OFFSETS_pca_channel = CT u_corner_turn.g_bank*.u_bank.u_sram.u_macro/A_CLK 0.7 4
MEASURE_OFFSETS_pca_top     = ACC u_accum.g_bank*.u_bank.u_sram.u_macro/A_CLK 0.7 8

MEASURE_PIN_GROUPS_pca_channel =
MEASURE_PIN_GROUPS_pca_top     = u_channel*/core_clk 4

MEASURE_PARTITIONS_pca_channel =
MEASURE_PARTITIONS_pca_top     = pca_channel

# A clock net with more registers than the cells' fanout limit of 8 means
# that the level has no tree yet.
MEASURE_CLOCK_FANOUT_MAX = 8

# Hold repair names its cells hold1, hold2 and so on.
MEASURE_HOLD_NAMES = ^hold[0-9]+$$
MEASURE_HOLD_CELLS = sg13g2_buf_* sg13g2_dlygate*

MEASURE_LIBS_slow = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_slow).lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_slow).lib
MEASURE_LIBS_fast = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_fast).lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_fast).lib
MEASURE_LIBS_typ  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_typ).lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_typ).lib
MEASURE_VIEW_pca_channel =
MEASURE_VIEW_pca_top     = $(PARTITION)/pca_channel_slow.lib

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each script runs even when an earlier one fails, and a failure is kept in
# the shell variable status until the recipe ends.
# $(call measure_level,LEVEL)
define measure_level
mkdir -p $(MEASURE)/$(1); \
$(call pnr_script,$(ROOT)/flow/measure_clocks.tcl,$(MEASURE_TARGETS) MEASURE_LEVEL=$(1) \
  MEASURE_DB=$(MEASURE_DB_$(1)) MEASURE_SPEF=$(MEASURE_SPEF_$(1)) MEASURE_SDC=$(SDC_$(1)) \
  MEASURE_LIBS="$(MEASURE_LIBS_slow) $(MEASURE_VIEW_$(1))" \
  MEASURE_CLOCKS="$(MEASURE_CLOCKS_$(1))" MEASURE_OFFSETS="$(MEASURE_OFFSETS_$(1))" \
  MEASURE_PIN_GROUPS="$(MEASURE_PIN_GROUPS_$(1))" MEASURE_CLOCK_FANOUT_MAX=$(MEASURE_CLOCK_FANOUT_MAX) \
  MEASURE_REPORT=$(MEASURE)/$(1)/clocks.rpt) \
  > $(MEASURE)/$(1)/clocks.log 2>&1 || status=1; \
grep -E "^MEASURE |ERROR|Error" $(MEASURE)/$(1)/clocks.log; \
$(call pnr_script,$(ROOT)/flow/measure_area.tcl,$(MEASURE_TARGETS) MEASURE_LEVEL=$(1) \
  MEASURE_DB=$(MEASURE_DB_$(1)) MEASURE_UTILIZATION_MIN=$(MEASURE_UTILIZATION_$(1)) \
  MEASURE_HOLD_NAMES='$(MEASURE_HOLD_NAMES)' MEASURE_HOLD_CELLS="$(MEASURE_HOLD_CELLS)" \
  MEASURE_PARTITION_MASTER="$(MEASURE_PARTITIONS_$(1))" MEASURE_PARTITION_COUNT=4 \
  MEASURE_REPORT=$(MEASURE)/$(1)/area.rpt) \
  > $(MEASURE)/$(1)/area.log 2>&1 || status=1; \
grep -E "^MEASURE |ERROR|Error" $(MEASURE)/$(1)/area.log; \
$(call measure_margins,$(1))
endef

# ----------------------------------------------------------------------------
# Setup margins apart from latch borrowing
# ----------------------------------------------------------------------------

# Borrowing latches read zero setup slack, which hides every other margin.
# Each mode is timed at the slow corner with the slow corner's parasitics,
# which the extraction below writes, and the two reports are joined into
# margins.rpt. The clock figures above read the same SPEF.
MEASURE_SPEF_pca_channel ?= $(MEASURE)/flat/pca_channel.slow.spef
MEASURE_SPEF_pca_top     ?= $(MEASURE)/flat/pca_top.slow.spef

MEASURE_SRAM        = RM_IHPSG13_1P_512x32_c2_bm_bist
MEASURE_SRAM_ENABLE = A_MEN
MEASURE_MODES       = func shift

# $(call measure_margins,LEVEL)
define measure_margins
mkdir -p $(MEASURE)/$(1); \
rm -f $(MEASURE)/$(1)/margins.rpt; \
for mode in $(MEASURE_MODES); do \
  rm -f $(MEASURE)/$(1)/margins.$$mode.rpt; \
  $(call pnr_script,$(ROOT)/flow/measure_margins.tcl,MEASURE_LEVEL=$(1) MEASURE_MODE=$$mode \
    MEASURE_DB=$(MEASURE_DB_$(1)) MEASURE_SPEF=$(MEASURE_SPEF_$(1)) \
    MEASURE_SDC=$(SDC_DIR)/$(1).$$mode.sdc MEASURE_LIBS="$(MEASURE_LIBS_slow) $(MEASURE_VIEW_$(1))" \
    MEASURE_SRAM=$(MEASURE_SRAM) MEASURE_SRAM_ENABLE=$(MEASURE_SRAM_ENABLE) \
    MEASURE_PARTITION_MASTER="$(MEASURE_PARTITIONS_$(1))" MEASURE_REPORT=$(MEASURE)/$(1)/margins.$$mode.rpt) \
    > $(MEASURE)/$(1)/margins.$$mode.log 2>&1 || status=1; \
  grep -E "^MEASURE |ERROR|Error" $(MEASURE)/$(1)/margins.$$mode.log; \
  cat $(MEASURE)/$(1)/margins.$$mode.rpt >> $(MEASURE)/$(1)/margins.rpt 2>/dev/null \
    || echo "FAILED $(1) $$mode margins: no report" >> $(MEASURE)/$(1)/margins.rpt; \
done; \

endef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Each level's parasitics are extracted from its final database once for
# every corner, with that corner's rules and capacitance, into
# LEVEL.CORNER.spef. A level without a final database leaves its SPEFs
# missing, which fails every item that reads them.
MEASURE_CORNERS = slow typ fast
SIDE_SCRIPTS   += $(ROOT)/flow/corner_rc.tcl

# $(call measure_extract,LEVELS)
define measure_extract
mkdir -p $(MEASURE)/flat; \
$(foreach level,$(1),$(foreach corner,$(MEASURE_CORNERS),\
  rm -f $(MEASURE)/flat/$(level).$(corner).spef; \
  if [ -f $(BUILD)/$(level)/final.odb ]; then \
    $(call pnr_script,$(ROOT)/flow/measure_spef.tcl,MEASURE_DB=$(BUILD)/$(level)/final.odb \
      MEASURE_SPEF=$(MEASURE)/flat/$(level).$(corner).spef $(call corner_rc,$(corner))) \
      > $(MEASURE)/flat/$(level).$(corner).spef.log 2>&1 \
      || { tail -5 $(MEASURE)/flat/$(level).$(corner).spef.log; status=1; }; \
  fi; \
))
endef

# The flat run reads both netlists with every partition copy annotated, one
# corner and mode per session. The typical corner is timed in the
# functional mode only, for the smp_clk insertion delay of the integration
# notes.
MEASURE_COPIES = u_channel0 u_channel1 u_channel2 u_channel3
MEASURE_MODE_CLOCKS_func  = core_clk cfg_clk smp_clk
MEASURE_MODE_CLOCKS_shift = scan_clk

define measure_flat
mkdir -p $(MEASURE)/flat; \
for corner in $(MEASURE_CORNERS); do \
  for mode in func shift; do \
    if [ $$mode.$$corner = shift.typ ]; then continue; fi; \
    case $$corner in slow) libs="$(MEASURE_LIBS_slow)";; typ) libs="$(MEASURE_LIBS_typ)";; \
      *) libs="$(MEASURE_LIBS_fast)";; esac; \
    case $$mode in func) clocks="$(MEASURE_MODE_CLOCKS_func)";; *) clocks="$(MEASURE_MODE_CLOCKS_shift)";; esac; \
    $(call pnr_script,$(ROOT)/flow/measure_flat.tcl,$(MEASURE_TARGETS) MEASURE_CORNER=$$corner \
      MEASURE_MODE=$$mode MEASURE_CLOCKS="$$clocks" MEASURE_LIBS="$$libs" \
      MEASURE_SDC=$(SDC_DIR)/pca_top.$$mode.sdc \
      MEASURE_TOP_NETLIST=$(BUILD)/pca_top/final.v MEASURE_TOP_SPEF=$(MEASURE)/flat/pca_top.$$corner.spef \
      MEASURE_PARTITION_NETLIST=$(BUILD)/pca_channel/final.v \
      MEASURE_PARTITION_SPEF=$(MEASURE)/flat/pca_channel.$$corner.spef \
      MEASURE_COPIES="$(MEASURE_COPIES)" MEASURE_REPORT=$(MEASURE)/flat/$$mode.$$corner.rpt) \
      > $(MEASURE)/flat/$$mode.$$corner.log 2>&1 || status=1; \
    grep -E "^MEASURE |^FLAT |ERROR|Error" $(MEASURE)/flat/$$mode.$$corner.log; \
  done; \
done; \

endef

# ----------------------------------------------------------------------------
# Interface figures
# ----------------------------------------------------------------------------

# The top is timed with each partition's view of the corner and the top's
# SPEF of that corner, so these sessions come after the extraction. The
# sample window and the spread of the partitions' clock pins are the
# specification's figures, which the top's constraints also use.
MEASURE_CHANNELS      = $(MEASURE_COPIES)
MEASURE_SAMPLE_WINDOW = 0.8 4.0
MEASURE_PHASE_SPREAD  = $(patsubst MEASURE_PIN_SPREAD_MAX=%,%,$(filter MEASURE_PIN_SPREAD_MAX=%,$(MEASURE_TARGETS)))

define measure_interface
mkdir -p $(MEASURE)/interface; \
rm -f $(MEASURE)/interface/interface.rpt; \
for corner in $(MEASURE_CORNERS); do \
  case $$corner in slow) libs="$(MEASURE_LIBS_slow)";; typ) libs="$(MEASURE_LIBS_typ)";; \
    *) libs="$(MEASURE_LIBS_fast)";; esac; \
  rm -f $(MEASURE)/interface/$$corner.rpt; \
  $(call pnr_script,$(ROOT)/flow/measure_interface.tcl,MEASURE_CORNER=$$corner \
    MEASURE_LIBS="$$libs $(PARTITION)/pca_channel_$$corner.lib" \
    MEASURE_DB=$(MEASURE_DB_pca_top) MEASURE_SPEF=$(MEASURE)/flat/pca_top.$$corner.spef \
    MEASURE_SDC=$(SDC_pca_top) MEASURE_CHANNELS="$(MEASURE_CHANNELS)" \
    MEASURE_SAMPLE_WINDOW="$(MEASURE_SAMPLE_WINDOW)" MEASURE_PHASE_SPREAD=$(MEASURE_PHASE_SPREAD) \
    MEASURE_REPORT=$(MEASURE)/interface/$$corner.rpt) \
    > $(MEASURE)/interface/$$corner.log 2>&1 || status=1; \
  grep -E "^MEASURE |ERROR|Error" $(MEASURE)/interface/$$corner.log; \
  cat $(MEASURE)/interface/$$corner.rpt >> $(MEASURE)/interface/interface.rpt 2>/dev/null \
    || { echo "FAILED interface $$corner: no report" >> $(MEASURE)/interface/interface.rpt; status=1; }; \
done; \

endef

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

# Each level is read three times, one corner per session: at the slow corner
# with make measure's SPEF of that corner, which must give its offsets, and
# at the slow and fast corners with sign-off's parasitics. The fast
# session also traces the hold buffers. SKEW_RUN names the run in the table.
SKEW              = $(MEASURE)/skew
SKEW_RUN         ?= unnamed
SKEW_HOLD_BUDGET  = $(patsubst MEASURE_HOLD_AREA_MAX=%,%,$(filter MEASURE_HOLD_AREA_MAX=%,$(MEASURE_TARGETS)))
SKEW_SIGNOFF     ?= $(BUILD)/signoff
SKEW_SPEF         = $(SKEW_SIGNOFF)/$(1)/parasitics/$(CORNER_$(2)).spef

# Sign-off reads the flow platform's copy of the cell libraries. Its pin
# capacitances have no range, unlike the kit's, and the kit's copy gave an
# ACC SRAM input 18 ps less hold slack than sign-off reports.
SKEW_LIBS_measure = $(MEASURE_LIBS_slow)
SKEW_LIBS_slow    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CORNER_slow).lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_slow).lib
SKEW_LIBS_fast    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CORNER_fast).lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SRAM_CORNER_fast).lib

# $(call skew_session,LEVEL,CORNER,NAME,SPEF)
define skew_session
rm -f $(SKEW)/$(1).$(3).rpt; \
$(call pnr_script,$(ROOT)/flow/measure_skew.tcl,SKEW_LEVEL=$(1) SKEW_CORNER=$(2) \
  SKEW_DB=$(MEASURE_DB_$(1)) SKEW_SPEF=$(4) SKEW_SDC=$(SDC_$(1)) \
  SKEW_LIBS="$(SKEW_LIBS_$(3)) $(if $(MEASURE_PARTITIONS_$(1)),$(PARTITION)/pca_channel_$(2).lib)" \
  SKEW_OFFSETS="$(MEASURE_OFFSETS_$(1))" \
  SKEW_HOLD_NAMES='$(MEASURE_HOLD_NAMES)' SKEW_HOLD_CELLS="$(MEASURE_HOLD_CELLS)" \
  SKEW_REPORT=$(SKEW)/$(1).$(3).rpt) \
  > $(SKEW)/$(1).$(3).log 2>&1 || status=1; \
grep -E "^SKEW |ERROR|Error" $(SKEW)/$(1).$(3).log; \

endef

define skew_report
mkdir -p $(SKEW); \
$(foreach level,$(LEVELS),\
  $(call skew_session,$(level),slow,measure,$(MEASURE_SPEF_$(level))) \
  $(call skew_session,$(level),slow,slow,$(call SKEW_SPEF,$(level),slow)) \
  $(call skew_session,$(level),fast,fast,$(call SKEW_SPEF,$(level),fast))) \
SKEW_DIR=$(SKEW) SKEW_MEASURE_DIR=$(MEASURE) SKEW_LEVELS="$(LEVELS)" SKEW_RUN=$(SKEW_RUN) \
  SKEW_HOLD_BUDGET=$(SKEW_HOLD_BUDGET) SKEW_TABLE=$(SKEW)/skew.rpt \
  tclsh $(ROOT)/flow/measure_skew_table.tcl || status=1; \

endef

# ----------------------------------------------------------------------------
# Area breakdown
# ----------------------------------------------------------------------------

# The databases are read from BREAKDOWN_BUILD, which may be another build
# folder, and the reports are written to this build's own measure folder.
# A level's area measurement must exist there, since it is one of the
# figures that the breakdown reconciles with.
BREAKDOWN_BUILD ?= $(BUILD)
BREAKDOWN        = $(MEASURE)/breakdown

BREAKDOWN_NETLIST_pca_channel ?= $(BREAKDOWN_BUILD)/pca_channel/synth.v
BREAKDOWN_NETLIST_pca_top     ?= $(BREAKDOWN_BUILD)/pca_top/synth.v
BREAKDOWN_DB_pca_channel      ?= $(BREAKDOWN_BUILD)/pca_channel/final.odb
BREAKDOWN_DB_pca_top          ?= $(BREAKDOWN_BUILD)/pca_top/final.odb
BREAKDOWN_MEASURED_pca_channel ?= $(BREAKDOWN_BUILD)/measure/pca_channel/area.rpt
BREAKDOWN_MEASURED_pca_top     ?= $(BREAKDOWN_BUILD)/measure/pca_top/area.rpt

BREAKDOWN_LEFS_pca_channel = $(KIT_LEFS)
BREAKDOWN_LEFS_pca_top     = $(KIT_LEFS) $(BREAKDOWN_BUILD)/pca_channel/pca_channel.lef

# Fixed part as label and instance-name prefix, with every index as [*]
BREAKDOWN_FIXED_pca_channel = window_buffers u_window.g_buffer[*].u_buffer. \
                              reference_array u_reference.u_reference. \
                              correlator_copy u_reference.u_copy. \
                              corner_turn u_corner_turn. \
                              capture_fifo u_capture. \
                              capture_fifo u_fifo_read_reset. \
                              capture_fifo u_fifo_write_reset.
BREAKDOWN_FIXED_pca_top     = fft_delay_lines u_fft.u_stage*.u_delay. \
                              fft u_fft.

# Placed standard cells that a 7.0 mm2 die leaves at each level, and the
# die area that one um2 saved there gains
BREAKDOWN_BUDGET_pca_channel = 410000
BREAKDOWN_BUDGET_pca_top     = 420000
BREAKDOWN_WEIGHT_pca_channel = 6.45
BREAKDOWN_WEIGHT_pca_top     = 1.67

# $(call breakdown_level,LEVEL)
define breakdown_level
mkdir -p $(BREAKDOWN); \
rm -f $(BREAKDOWN)/$(1).cells $(BREAKDOWN)/$(1).rpt $(BREAKDOWN)/$(1).checks.rpt; \
$(call pnr_script,$(ROOT)/flow/measure_breakdown.tcl,BREAKDOWN_STEP=netlist BREAKDOWN_LEVEL=$(1) \
  BREAKDOWN_NETLIST=$(BREAKDOWN_NETLIST_$(1)) BREAKDOWN_LEFS="$(BREAKDOWN_LEFS_$(1))" \
  BREAKDOWN_LIBS="$(KIT_LIB) $(SRAM_LIB)" BREAKDOWN_CELLS=$(BREAKDOWN)/$(1).cells) \
  > $(BREAKDOWN)/$(1).netlist.log 2>&1 || { tail -5 $(BREAKDOWN)/$(1).netlist.log; status=1; }; \
$(call pnr_script,$(ROOT)/flow/measure_breakdown.tcl,BREAKDOWN_STEP=layout BREAKDOWN_LEVEL=$(1) \
  BREAKDOWN_CELLS=$(BREAKDOWN)/$(1).cells BREAKDOWN_DB=$(BREAKDOWN_DB_$(1)) \
  BREAKDOWN_SYNTH_REPORT=$(BREAKDOWN_BUILD)/$(1)/synth_cells.rpt \
  BREAKDOWN_OUTLINE=$(BREAKDOWN_BUILD)/$(1)/outline.rpt BREAKDOWN_AREA_REPORT=$(BREAKDOWN_MEASURED_$(1)) \
  BREAKDOWN_PARTITION_MASTER="$(MEASURE_PARTITIONS_$(1))" BREAKDOWN_FIXED="$(BREAKDOWN_FIXED_$(1))" \
  BREAKDOWN_BUDGET=$(BREAKDOWN_BUDGET_$(1)) BREAKDOWN_WEIGHT=$(BREAKDOWN_WEIGHT_$(1)) \
  MEASURE_HOLD_NAMES='$(MEASURE_HOLD_NAMES)' MEASURE_HOLD_CELLS="$(MEASURE_HOLD_CELLS)" \
  BREAKDOWN_REPORT=$(BREAKDOWN)/$(1).rpt MEASURE_REPORT=$(BREAKDOWN)/$(1).checks.rpt) \
  > $(BREAKDOWN)/$(1).log 2>&1 || status=1; \
cat $(BREAKDOWN)/$(1).rpt 2>/dev/null; \
grep -E "^MEASURE |^BREAKDOWN unclassified|ERROR|Error" $(BREAKDOWN)/$(1).log; \

endef

# ----------------------------------------------------------------------------
# Grid current density
# ----------------------------------------------------------------------------

# Each segment and via of the sign-off's static IR run is held to the kit's
# limit for its layer and width. The shapes are read from the database that
# sign-off wrote, whose format only OpenROAD reads. The kit gives its limits
# at 105 C only, so Black's equation with the activation energy and current
# exponent below moves them to the slow corner's temperature, which the
# Liberty file gives. Both values are typical of aluminium lines and are not
# the kit's.
EM_SCRIPTS     = $(addprefix $(ROOT)/flow/,grid_em.tcl grid_em_narrow.tcl)
SIDE_SCRIPTS  += $(EM_SCRIPTS)

EM_SIGNOFF    ?= $(BUILD)/signoff
EM_RUN_pca_channel ?= $(EM_SIGNOFF)/pca_channel
EM_RUN_pca_top     ?= $(EM_SIGNOFF)/pca_top
EM_NETS        = VDD VSS
EM_LIBERTY     = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_slow).lib
EM_ACTIVATION  = 0.9
EM_EXPONENT    = 2

# $(call measure_em,LEVEL,DB,OUT)
define measure_em
mkdir -p $(dir $(3)); \
rm -f $(3).shapes $(3).rpt; \
env EM_DB=$(2) EM_NETS="$(EM_NETS)" EM_SHAPES=$(3).shapes \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 $(ROOT)/flow/grid_em.tcl > $(3).log 2>&1 \
  || { tail -5 $(3).log; status=1; }; \
python3 $(ROOT)/flow/grid_em.py --level $(1) --shapes $(3).shapes --ir $(EM_RUN_$(1))/ir \
  --nets $(EM_NETS) --tech-lef $(TECH_LEF) --liberty $(EM_LIBERTY) \
  --activation $(EM_ACTIVATION) --exponent $(EM_EXPONENT) --report $(3).rpt >> $(3).log 2>&1 \
  || status=1; \
grep -E "^MEASURE (FAIL|PASSED)|^(net|VDD|VSS) |^note:" $(3).log; \

endef

# The check's own test: with the top's most heavily loaded VDD strap on
# TopMetal2 narrowed to 0.1 um in a copy of the database, and the sign-off's
# currents unchanged, the check must fail on that net and layer alone.
EM_PROBE_WIDTH = 0.1

.PHONY: measure-em probe-grid-em
measure-em:
	@status=0; $(foreach level,$(LEVELS),\
	  $(call measure_em,$(level),$(EM_RUN_$(level))/layout/final.odb,$(MEASURE)/$(level)/grid_em)) \
	  exit $$status

probe-grid-em:
	mkdir -p $(PROBE)
	env EM_DB=$(EM_RUN_pca_top)/layout/final.odb EM_CURRENTS=$(EM_RUN_pca_top)/ir/VDD.current.csv \
	  EM_NARROW_NET=VDD EM_NARROW_LAYER=TopMetal2 EM_NARROW_WIDTH=$(EM_PROBE_WIDTH) \
	  EM_NARROW_OUT=$(PROBE)/narrow_strap.odb EM_NARROW_NOTE=$(PROBE)/narrow_strap.txt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 $(ROOT)/flow/grid_em_narrow.tcl
	@status=0; $(call measure_em,pca_top,$(PROBE)/narrow_strap.odb,$(PROBE)/narrow_strap) \
	  echo $$status > $(PROBE)/narrow_strap.status
	test "$$(cat $(PROBE)/narrow_strap.status)" != 0
	grep -q "^FAIL  VDD TopMetal2 current density" $(PROBE)/narrow_strap.rpt
	test "$$(grep -c "^FAIL  " $(PROBE)/narrow_strap.rpt)" = 1
	@echo "probe-grid-em: the grid check fails on the $$(cat $(PROBE)/narrow_strap.txt)"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Every target extracts the parasitics that it reads first. The top's
# measurements include the flat timing across the hierarchy and the
# interface figures.
.PHONY: measure-flat measure-interface skew-report area-breakdown $(addprefix measure-margins-,$(LEVELS)) \
        $(addprefix area-breakdown-,$(LEVELS))
$(addprefix measure-,$(LEVELS)): measure-%:
	@status=0; $(call measure_extract,$(if $(filter pca_top,$*),$(LEVELS),$*)) $(call measure_level,$*) \
	  $(if $(filter pca_top,$*),$(measure_flat) $(measure_interface)) exit $$status

$(addprefix measure-margins-,$(LEVELS)): measure-margins-%:
	@status=0; $(call measure_extract,$*) $(call measure_margins,$*) exit $$status

measure-flat:
	@status=0; $(call measure_extract,$(LEVELS)) $(measure_flat) exit $$status

measure-interface:
	@status=0; $(call measure_extract,pca_top) $(measure_interface) exit $$status

measure:
	@status=0; $(call measure_extract,$(LEVELS)) $(foreach level,$(LEVELS),$(call measure_level,$(level))) \
	  $(measure_flat) $(measure_interface) $(foreach level,$(LEVELS),\
	  $(call measure_em,$(level),$(EM_RUN_$(level))/layout/final.odb,$(MEASURE)/$(level)/grid_em)) \
	  exit $$status

skew-report:
	@status=0; $(skew_report) exit $$status

# ----------------------------------------------------------------------------
# Setup trace
# ----------------------------------------------------------------------------

# The top's setup at the slow corner, four times: with the kit's cell library
# (which the flow and make measure read) or the flow platform's copy (which
# sign-off reads), and with make measure's slow SPEF (fill kept) or
# sign-off's slow parasitics. Each line gives the worst slack, the total
# negative slack and the slack at TRACE_ENDPOINT, the path that make measure
# finds worst. The partition's view goes with the parasitics: extracted with
# fill for make measure's, without for sign-off's, as each reads it. Needs
# make measure and the top's sign-off of the same layout.
TRACE               = $(MEASURE)/setup_trace
TRACE_ENDPOINT     ?= u_fft.u_twiddle2.rounded_im[18]$$_DFF_PN0_/D
TRACE_LIBS_kit      = $(MEASURE_LIBS_slow)
TRACE_LIBS_platform = $(SKEW_LIBS_slow)
TRACE_VIEW_measure  = $(MEASURE_VIEW_pca_top)
TRACE_VIEW_signoff  = $(PARTITION)/signoff_views/pca_channel_slow.lib
TRACE_SPEF_measure  = $(MEASURE_SPEF_pca_top)
TRACE_SPEF_signoff  = $(call SKEW_SPEF,pca_top,slow)

.PHONY: setup-trace
setup-trace:
	@mkdir -p $(TRACE); status=0; \
	for lib in kit platform; do for spef in measure signoff; do \
	  if [ $$lib = kit ]; then libs="$(TRACE_LIBS_kit)"; else libs="$(TRACE_LIBS_platform)"; fi; \
	  if [ $$spef = measure ]; then file=$(TRACE_SPEF_measure); view=$(TRACE_VIEW_measure); \
	  else file=$(TRACE_SPEF_signoff); view=$(TRACE_VIEW_signoff); fi; \
	  $(call pnr_script,$(ROOT)/flow/measure_setup_trace.tcl,TRACE_DB=$(MEASURE_DB_pca_top) \
	    TRACE_SPEF=$$file TRACE_SDC=$(SDC_pca_top) TRACE_LIBS="$$libs $$view" \
	    TRACE_ENDPOINT='$(TRACE_ENDPOINT)' TRACE_NAME=$$lib-library/$$spef-parasitics) \
	    > $(TRACE)/$$lib.$$spef.log 2>&1 || status=1; \
	  grep -q "^TRACE " $(TRACE)/$$lib.$$spef.log || { echo "SETUP TRACE FAIL $$lib $$spef: no result"; status=1; }; \
	done; done; \
	{ echo 'library/parasitics  worst_ns  tns_ns  endpoint_ns  worst_pin  (endpoint $(TRACE_ENDPOINT))'; \
	  grep -h "^TRACE " $(TRACE)/*.log; } | tee $(TRACE)/setup_trace.rpt; \
	exit $$status

# The flat hold gate's own test: in a copy of the top's netlist, one hold
# delay cell is bypassed, its loads moved to its input net, and the flat
# functional session at the fast corner must then fail on a hold item, with
# the worst hold path ending at one of those loads. Of the 40 cells with
# the least fast-corner hold slack, the one whose bypass leaves the least
# is taken.
FLAT_HOLD_PROBE      = $(PROBE)/flat_hold
FLAT_HOLD_CANDIDATES = 40
FLAT_HOLD_MIN        = $(patsubst MEASURE_FLAT_HOLD_MIN=%,%,$(filter MEASURE_FLAT_HOLD_MIN=%,$(MEASURE_TARGETS)))
SIDE_SCRIPTS    += $(ROOT)/flow/probe_hold_cell.tcl

.PHONY: probe-flat-hold-gate
probe-flat-hold-gate:
	rm -rf $(FLAT_HOLD_PROBE)
	mkdir -p $(FLAT_HOLD_PROBE)
	for level in $(LEVELS); do \
	  $(call pnr_script,$(ROOT)/flow/measure_spef.tcl,MEASURE_DB=$(BUILD)/$$level/final.odb \
	    MEASURE_SPEF=$(FLAT_HOLD_PROBE)/$$level.fast.spef $(call corner_rc,fast)) \
	    > $(FLAT_HOLD_PROBE)/$$level.fast.spef.log 2>&1 || { tail -5 $(FLAT_HOLD_PROBE)/$$level.fast.spef.log; exit 1; }; \
	done
	$(call pnr_script,$(ROOT)/flow/probe_hold_cell.tcl,PROBE_LIBS="$(MEASURE_LIBS_fast)" \
	  PROBE_TOP_NETLIST=$(BUILD)/pca_top/final.v PROBE_PARTITION_NETLIST=$(BUILD)/pca_channel/final.v \
	  PROBE_TOP_SPEF=$(FLAT_HOLD_PROBE)/pca_top.fast.spef PROBE_PARTITION_SPEF=$(FLAT_HOLD_PROBE)/pca_channel.fast.spef \
	  PROBE_COPIES="$(MEASURE_COPIES)" PROBE_SDC=$(SDC_DIR)/pca_top.func.sdc \
	  PROBE_HOLD_NAMES='$(MEASURE_HOLD_NAMES)' \
	  PROBE_CANDIDATES=$(FLAT_HOLD_CANDIDATES) PROBE_HOLD_MIN=$(FLAT_HOLD_MIN) \
	  PROBE_OUT=$(FLAT_HOLD_PROBE)/pca_top.v PROBE_NAME=$(FLAT_HOLD_PROBE)/cell.txt \
	  PROBE_LOADS=$(FLAT_HOLD_PROBE)/loads.txt) \
	  > $(FLAT_HOLD_PROBE)/cell.log 2>&1 || { tail -5 $(FLAT_HOLD_PROBE)/cell.log; exit 1; }
	grep "^probe_hold_cell: " $(FLAT_HOLD_PROBE)/cell.log
	$(call pnr_script,$(ROOT)/flow/measure_flat.tcl,$(MEASURE_TARGETS) MEASURE_CORNER=fast \
	  MEASURE_MODE=func MEASURE_CLOCKS="$(MEASURE_MODE_CLOCKS_func)" MEASURE_LIBS="$(MEASURE_LIBS_fast)" \
	  MEASURE_SDC=$(SDC_DIR)/pca_top.func.sdc \
	  MEASURE_TOP_NETLIST=$(FLAT_HOLD_PROBE)/pca_top.v MEASURE_TOP_SPEF=$(FLAT_HOLD_PROBE)/pca_top.fast.spef \
	  MEASURE_PARTITION_NETLIST=$(BUILD)/pca_channel/final.v \
	  MEASURE_PARTITION_SPEF=$(FLAT_HOLD_PROBE)/pca_channel.fast.spef \
	  MEASURE_COPIES="$(MEASURE_COPIES)" MEASURE_REPORT=$(FLAT_HOLD_PROBE)/func.fast.rpt) \
	  > $(FLAT_HOLD_PROBE)/func.fast.log 2>&1; echo $$? > $(FLAT_HOLD_PROBE)/func.fast.status; \
	  grep -E "^MEASURE |^FLAT " $(FLAT_HOLD_PROBE)/func.fast.log
	test "$$(cat $(FLAT_HOLD_PROBE)/func.fast.status)" != 0
	grep "^FLAT worst hold func fast: -\?[0-9.]* ns .* to [^ ]* (" $(FLAT_HOLD_PROBE)/func.fast.log \
	  | grep -q -F -f $(FLAT_HOLD_PROBE)/loads.txt
	grep -q "^FAIL  [a-z_]* hold slack, flat func fast  *-\?[0-9.]* ns   limit at least $(FLAT_HOLD_MIN) ns$$" \
	  $(FLAT_HOLD_PROBE)/func.fast.rpt
	@read cell master slack < $(FLAT_HOLD_PROBE)/cell.txt && \
	  echo "probe-flat-hold-gate: the flat hold gate fails with $$cell ($$master) bypassed," \
	  "$$(grep -o 'hold func fast: [-0-9.]* ns' $(FLAT_HOLD_PROBE)/func.fast.log)"

# ----------------------------------------------------------------------------
# Fill's effect
# ----------------------------------------------------------------------------

# The same measurements with the fill taken out in each session before
# extraction. The setup margins and the interface figures read the SPEFs
# extracted there without fill.
MEASURE_NOFILL = $(BUILD)/measure_nofill

.PHONY: measure-nofill
measure-nofill:
	FILL_EXTRACTION=remove $(MAKE) --no-print-directory measure MEASURE=$(MEASURE_NOFILL)

area-breakdown:
	@status=0; $(foreach level,$(LEVELS),$(call breakdown_level,$(level))) exit $$status

$(addprefix area-breakdown-,$(LEVELS)): area-breakdown-%:
	@status=0; $(call breakdown_level,$*) exit $$status
