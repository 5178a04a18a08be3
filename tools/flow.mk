# ============================================================================
# flow.mk : tool commands and options of the implementation flow
# ============================================================================

NUM_CORES      ?= 6
GATESYN        ?= gatesyn
LAYPNR         ?= /usr/local/bin/laypnr
SDC_HELPER_DIR ?= /opt/signoff

KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIB  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# Flow results of one level
results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,LEVEL,SDC,FILES,BLACKBOXES)
define synthesize
mkdir -p $(BUILD)/$(1)
STDCELL_LIB=$(KIT_LIB) SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) \
BLACKBOXES="$(4)" NUM_CORES=$(NUM_CORES) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
$(GATESYN) $(ROOT)/tools/synth.tcl $(1) $(BUILD)/$(1) $(2) $(3) \
  > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
grep -E "FLOW-04[0-2]" $(BUILD)/$(1)/synth.log || true
cat $(BUILD)/$(1)/synth_cells.rpt
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The synthesized netlist stands in for the flow's own synthesis, and -o
# keeps make from building it again.
# $(call orfs,LEVEL,SDC,TARGET)
define orfs
mkdir -p $(call results,$(1))
cp -p $(BUILD)/$(1)/synth.v $(call results,$(1))/1_2_yosys.v
cp -p $(2) $(call results,$(1))/1_2_yosys.sdc
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  PCA_ROOT=$(ROOT) PCA_BUILD=$(BUILD)/$(1) PCA_BUILD_ROOT=$(BUILD) PCA_SDC=$(abspath $(2)) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
  $(3)
endef

# $(call pnr_script,SCRIPT,VARIABLES)
define pnr_script
env $(2) PCA_ROOT=$(ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(1)
endef
