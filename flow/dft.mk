# ============================================================================
# dft.mk : scan shift and reset X checks
# ============================================================================

include $(ROOT)/tools/sim.mk

DFT ?= $(BUILD)/dft

.PHONY: $(addprefix scan-shift-,$(LEVELS)) xcheck

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_CHAINS_pca_channel = 6
SCAN_CHAINS_pca_top     = 30

SCAN_NETLISTS_pca_channel ?= $(BUILD)/pca_channel/final.v
SCAN_NETLISTS_pca_top     ?= $(BUILD)/pca_top/final.v $(BUILD)/pca_channel/final.v

SCAN_REPORT_pca_channel ?= $(BUILD)/pca_channel/scan_chains.rpt
SCAN_REPORT_pca_top     ?= $(BUILD)/pca_top/scan_chains.rpt

SCAN_DEFINES_pca_channel =
SCAN_DEFINES_pca_top     = SCAN_TOP

# Chain lengths as "CHAIN FLOPS" lines. Any line of the report that is not
# its header or a chain stops the run.
# $(call chain_lengths,REPORT,OFFSET,FILE)
define chain_lengths
awk -v offset=$(2) ' \
  FNR == 1 && $$1 == "chain" && $$3 == "flops" { next } \
  NF >= 4 && $$1 ~ /^[0-9]+$$/ && $$3 ~ /^[0-9]+$$/ { print $$1 + offset, $$3; next } \
  { print FILENAME ":" FNR ": unreadable line" > "/dev/stderr"; exit 1 }' $(1) >> $(3)
endef

# The top's chains 6c to 6c+5 pass through channel c, so the partition's
# report is read once for each channel.
scan_lengths_pca_channel = $(call chain_lengths,$(SCAN_REPORT_pca_channel),0,$(1))
define scan_lengths_pca_top
$(foreach offset,0 6 12 18,$(call chain_lengths,$(SCAN_REPORT_pca_channel),$(offset),$(1))
)$(call chain_lengths,$(SCAN_REPORT_pca_top),0,$(1))
endef

# The netlists are not prerequisites, because a missing one must stop the
# check rather than start the back end.
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	@for file in $(SCAN_NETLISTS_$*) $(SCAN_REPORT_pca_channel) $(SCAN_REPORT_$*); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	rm -rf $(DFT)/scan_$*
	mkdir -p $(DFT)/scan_$*
	$(call scan_lengths_$*,$(DFT)/scan_$*/chains.txt)
	$(call simulate,scan_shift_tb,$(DFT)/scan_$*,netlist,$(SCAN_NETLISTS_$*) $(ROOT)/tests/scan_shift_tb.sv,^scan shift: $(SCAN_CHAINS_$*) passed$(comma) 0 failed$$,$(SCAN_DEFINES_$*),lengths=$(DFT)/scan_$*/chains.txt)

# ----------------------------------------------------------------------------
# Control outputs after reset, in four states
# ----------------------------------------------------------------------------

XCHECK_FILES ?= $(RTL_pca_top)

xcheck:
	rm -rf $(DFT)/xcheck
	$(call simulate,xcheck_tb,$(DFT)/xcheck,rtl,$(XCHECK_FILES) $(ROOT)/tests/xcheck_tb.sv,^xcheck: [0-9]+ passed$(comma) 0 failed$$)
