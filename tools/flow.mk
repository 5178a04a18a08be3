# ============================================================================
# flow.mk : tool commands and options of the implementation flow
# ============================================================================

NUM_CORES      ?= 6
GATESYN        ?= gatesyn
LAYPNR         ?= /usr/local/bin/laypnr
OPENROAD       ?= openroad
MAGICK         ?= magick
SDC_HELPER_DIR ?= /opt/signoff

KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIB  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# Flow results and logs of one level
results   = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
orfs_logs = $(BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base

# ----------------------------------------------------------------------------
# Stamp contents
# ----------------------------------------------------------------------------

# Tool versions and the tools' own scripts enter the stamps, so that a new
# release or a changed stock script reruns the stages it serves. The thread
# count does not, since it changes no result.
SYNTH_VALUES = 'synthesis=$(shell $(GATESYN) --version 2>&1 | head -1)'
SYNTH_FILES  = $(ROOT)/tools/synth.tcl $(ROOT)/tools/flow.mk $(KIT_LIB) $(SRAM_LIB) $(TECH_LEF) \
               $(SDC_HELPER_DIR)/sdc.tcl

PNR_VALUES = 'placement=$(shell $(LAYPNR) -version 2>&1 | head -1)' 'FLOW_HOME=$(FLOW_HOME)'
PNR_FILES  = $(ROOT)/tools/flow.mk $(SDC_HELPER_DIR)/sdc.tcl $(FLOW_HOME)/Makefile \
             $(sort $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.sh \
                               $(FLOW_HOME)/scripts/*.mk $(FLOW_HOME)/scripts/*.py)) \
             $(sort $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/*.tcl)) \
             $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk

IMAGE_VALUES = 'picture=$(shell $(OPENROAD) -version 2>&1 | head -1)' \
               'scaling=$(shell $(MAGICK) -version 2>&1 | head -1)'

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

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The place and route tool draws no picture, so OpenROAD reads the DEF.
# $(call draw,SCRIPT,VARIABLES,LOG)
define draw
env $(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(1) \
  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# $(call halve,LARGE,PICTURE)
define halve
$(MAGICK) $(1) -resize 50% $(2)
endef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

KLAYOUT ?= klayout

GDS_VALUES = 'stream=$(shell $(KLAYOUT) -v 2>&1 | head -1)'

# $(call check_gds,GDS,DEF,TOP)
define check_gds
$(KLAYOUT) -b -r $(ROOT)/flow/check_gds.py -rd gds=$(1) -rd def_file=$(2) -rd topcell=$(3) \
  -rd tech_lef=$(TECH_LEF)
endef

# The via count of a level that holds hardened blocks leaves their cells
# out, as it does the library cells.
# $(call check_gds_blocks,GDS,DEF,TOP,BLOCKS)
define check_gds_blocks
$(call check_gds,$(1),$(2),$(3)) -rd blocks="$(4)"
endef
