# ============================================================================
# handoff.mk : abstract and timing views of the top
# ============================================================================

# Chip integration places the top as a block, so it gets an abstract and a
# Liberty view of its own. Both are written from the signed-off DEF, and
# only after the sign-off report has been checked.
TOP_VIEW_SCRIPTS = $(addprefix $(ROOT)/flow/,top_abstract.tcl top_timing_view.tcl)
SIDE_SCRIPTS    += $(TOP_VIEW_SCRIPTS) $(ROOT)/flow/handoff.mk

TOP_VIEW_LEFS   = $(KIT_LEFS) $(PARTITION)/pca_channel.lef
TOP_VIEW_STAMPS = $(addprefix $(TOP)/view_,$(addsuffix .stamp,slow typ fast))
TOP_VIEW_FILES  = $(addprefix $(TOP)/pca_top_,$(addsuffix .lib,slow typ fast))

$(TOP)/view_lef.stamp: FORCE $(TOP)/handoff_signoff.txt
	@$(STAMP) $@ $(PNR_VALUES) \
	  -- $(TOP)/final.def $(ROOT)/flow/top_abstract.tcl $(TOP_VIEW_LEFS) $(PIN_PORT_FILES) $(PNR_FILES)

# As in the partition's abstract, each pin's own wire joins its port.
$(TOP)/pca_top.lef: $(TOP)/view_lef.stamp
	$(call pnr_script,$(ROOT)/flow/top_abstract.tcl,ABSTRACT_LEFS="$(TOP_VIEW_LEFS)" \
	  ABSTRACT_DEF=$(TOP)/final.def ABSTRACT_LEF=$(TOP)/abstract_raw.lef)
	$(call pin_ports,PIN_WIRES_LEFS="$(TOP_VIEW_LEFS)" PIN_WIRES_DEF=$(TOP)/final.def,$(TOP)/abstract_raw.lef,$(TOP),$@)

# Each corner is written in a session of its own, with the partition's view
# and the kit's Liberty of that corner, and sign-off's SPEF of that corner.
# The sample pins get the window of make measure against the block's pin.
$(TOP_VIEW_STAMPS): $(TOP)/view_%.stamp: FORCE $(TOP)/handoff_signoff.txt
	@$(STAMP) $@ $(PNR_VALUES) CORNER=$* 'SAMPLE_WINDOW=$(MEASURE_SAMPLE_WINDOW)' \
	  -- $(TOP)/final.def $(SDC_pca_top) $(ROOT)/flow/top_timing_view.tcl \
	  $(HANDOFF_SIGNOFF)/pca_top/parasitics/$(CORNER_$*).spef \
	  $(PARTITION)/pca_channel_$*.lib $(call CORNER_LIBS,$*) $(TOP_VIEW_LEFS) $(PNR_FILES)

$(TOP_VIEW_FILES): $(TOP)/pca_top_%.lib: $(TOP)/view_%.stamp
	$(call pnr_script,$(ROOT)/flow/top_timing_view.tcl,VIEW_LEFS="$(TOP_VIEW_LEFS)" \
	  VIEW_LIBS="$(call CORNER_LIBS,$*) $(PARTITION)/pca_channel_$*.lib" \
	  VIEW_DEF=$(TOP)/final.def VIEW_SDC=$(SDC_pca_top) \
	  VIEW_SPEF=$(HANDOFF_SIGNOFF)/pca_top/parasitics/$(CORNER_$*).spef \
	  VIEW_SAMPLE_WINDOW="$(MEASURE_SAMPLE_WINDOW)" VIEW_NAME=pca_top_$* VIEW_LIB=$@)
