# ============================================================================
# equiv.mk : eqcheck of the placed netlist against the RTL
# ============================================================================

EQCHECK ?= eqcheck

# Every clock port of the level. With several clocks the glitch and crossing
# rule of eqcheck is off, so crossings rest on the sign-off crossing check.
EQUIV_CLOCKS_pca_channel = core_clk smp_clk
EQUIV_CLOCKS_pca_top     = core_clk cfg_clk smp_clk scan_clk

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs in in/.
equiv_dir = $(realpath $(BUILD))/$(1)/equiv
quoted    = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# The scan outputs are stitched in the layout and tied in the RTL, so they
# are taken off both sides. Scan is held off by the job's constants.
# $(call equivalence,LEVEL,DATABASE)
define equivalence
rm -rf $(call equiv_dir,$(1))
mkdir -p $(call equiv_dir,$(1))/in
$(call pnr_script,$(ROOT)/flow/write_netlist.tcl,NETLIST_DB=$(2) \
  NETLIST_FILE=$(call equiv_dir,$(1))/netlist_full.v NETLIST_COPY=$(call equiv_dir,$(1))/in/netlist.v \
  NETLIST_REMOVE='scan_out*') > $(call equiv_dir,$(1))/netlist.log 2>&1 \
  || { tail -20 $(call equiv_dir,$(1))/netlist.log; exit 1; }
$(GATESYN) ref --top $(1) --lib $(KIT_LIB) --lib $(SRAM_LIB) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
  --remove-port scan_out --findings $(call equiv_dir,$(1))/in/ref.findings \
  -o $(call equiv_dir,$(1))/in/ref.v $(RTL_$(1)) > $(call equiv_dir,$(1))/ref.log 2>&1 \
  || { tail -20 $(call equiv_dir,$(1))/ref.log; exit 1; }
sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quoted,$(KIT_LIB) $(SRAM_LIB))|" \
  -e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS_$(1)))|" -e "s|@THREADS@|$(NUM_CORES)|" \
  -e "s|@STAGES@|$(realpath $(BUILD))/$(1)/stages|" \
  $(ROOT)/tools/equiv.yaml > $(call equiv_dir,$(1))/job.yaml
cd $(call equiv_dir,$(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
  || { tail -20 eqcheck.out; exit 1; }
grep -h "Verdict:" $(call equiv_dir,$(1))/eqcheck.out
endef
