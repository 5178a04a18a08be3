# ============================================================================
# eco.mk : stock flow stages of an ECO's own variant
# ============================================================================

# A flow variant under another build folder, for stages that start from a
# database that a script wrote (the ECO's fill stage).
# $(call orfs_variant,LEVEL,BUILD_ROOT,VARIANT,SDC,TARGETS)
define orfs_variant
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(2)/$(1)/orfs FLOW_VARIANT=$(3) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  PCA_ROOT=$(ROOT) PCA_BUILD=$(2)/$(1) PCA_BUILD_ROOT=$(2) PCA_SDC=$(abspath $(4)) \
  $(5)
endef
