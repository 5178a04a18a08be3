# ============================================================================
# drop.mk : static drop maps of the top and the mouth via check
# ============================================================================

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# The analysis takes the cell powers of a sign-off run at both levels and
# feeds each net at its TopMetal2 strap ends, as sign-off does, so that it
# gives that run's figures again. DROP_DEF is the routed top of the same run.
DROP_RUN        ?= R22
DROP_DEF        ?= $(TOP)/final.def
DROP_SIGNOFF    ?= $(BUILD)/signoff
DROP_DIR        ?= $(TOP)/drop/$(DROP_RUN)
DROP_CELLS       = core_clk_trunk_center*
DROP_VIEW_CELLS  = core_clk_trunk_center_1 core_clk_trunk_center core_clk_trunk_center_0
DROP_VIEW_SIZE   = 200 72
DROP_RESOLUTION  = 0.4
DROP_PNG        ?= $(ROOT)/doc/images/pca_top_drop_$(DROP_RUN).png

# $(call grid_drop,DEF,FOLDER)
define grid_drop
mkdir -p $(2)
env DROP_LEFS="$(IMAGE_LEFS_pca_top)" DROP_DEF=$(1) DROP_OUT=$(2) \
  DROP_NETS="VDD VSS" DROP_POWER_NET=VDD DROP_SUPPLY=1.20 DROP_FEED_LAYER=TopMetal2 \
  DROP_POWER=$(DROP_SIGNOFF)/pca_top/power/instances.tsv \
  DROP_PARTITION_POWER=$(DROP_SIGNOFF)/pca_channel/power/instances.tsv \
  DROP_SETTINGS=$(ROOT)/signoff/pca_top.settings.toml \
  DROP_PARTITION_SETTINGS=$(ROOT)/signoff/pca_channel.settings.toml \
  DROP_PARTITION=pca_channel DROP_MISSING_LIMIT=0 DROP_CELLS="$(DROP_CELLS)" \
  DROP_VIEW_CELLS="$(DROP_VIEW_CELLS)" DROP_VIEW_SIZE="$(DROP_VIEW_SIZE)" DROP_RESOLUTION=$(DROP_RESOLUTION) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/grid_drop.tcl \
  > $(2)/drop.log 2>&1 || { tail -20 $(2)/drop.log; exit 1; }
grep "^DROP" $(2)/drop.log
endef

# Each row of the picture is one trunk buffer at a channel mouth, north
# first, with VDD on the left and VSS on the right.
drop_panel = \( $(1)/$(2)_$(3).png -background white -font DejaVu-Sans -pointsize 14 \
             label:'$(3) at $(2), $(4)' -gravity center -append -bordercolor white -border 4 \)
drop_row   = \( $(call drop_panel,$(1),$(2),VDD,$(3)) $(call drop_panel,$(1),$(2),VSS,$(3)) +append \)

# $(call drop_picture,FOLDER,LABEL,PICTURE)
define drop_picture
mkdir -p $(dir $(3))
$(MAGICK) $(foreach cell,$(DROP_VIEW_CELLS),$(call drop_row,$(1),$(cell),$(2))) -append -colors 128 $(3)
ls -l $(3)
endef

.PHONY: drop-map
drop-map:
	test -f $(DROP_DEF)
	$(call grid_drop,$(DROP_DEF),$(DROP_DIR))
	$(call drop_picture,$(DROP_DIR),run $(DROP_RUN),$(DROP_PNG))

# ----------------------------------------------------------------------------
# Another grid on the same cells
# ----------------------------------------------------------------------------

# The supply wires of DROP_GRID_DEF, a floorplan of the same outline, take
# the place of those of DROP_DEF, so that a changed grid is judged with the
# run's own cells and currents. The rows, partitions and SRAMs stand where
# the floorplan puts them in both.
DROP_GRID_DEF ?= $(TOP)/floorplan.def
DROP_GRID_DIR ?= $(TOP)/drop/$(DROP_RUN)_grid
DROP_GRID_PNG ?= $(ROOT)/doc/images/pca_top_drop_$(DROP_RUN)_mouth_feeds.png

.PHONY: drop-grid
drop-grid:
	test -f $(DROP_DEF) && test -f $(DROP_GRID_DEF)
	grep -q "^SPECIALNETS" $(DROP_GRID_DEF)
	mkdir -p $(DROP_GRID_DIR)
	awk 'FNR == NR { if (/^SPECIALNETS/) keep = 1; if (keep) grid = grid $$0 "\n"; \
	       if (/^END SPECIALNETS/) keep = 0; next } \
	     /^SPECIALNETS/ { printf "%s", grid; skip = 1 } !skip { print } /^END SPECIALNETS/ { skip = 0 }' \
	  $(DROP_GRID_DEF) $(DROP_DEF) > $(DROP_GRID_DIR)/layout.def
	$(call grid_drop,$(DROP_GRID_DIR)/layout.def,$(DROP_GRID_DIR))
	$(call drop_picture,$(DROP_GRID_DIR),run $(DROP_RUN) with mouth feeds,$(DROP_GRID_PNG))

# ----------------------------------------------------------------------------
# Mouth vias
# ----------------------------------------------------------------------------

# No supply via may stand in the gap within the mouth reach, because stacks
# there took the Metal2 to Metal5 tracks that overflowed at the mouths.
MOUTH_CHECK_DB ?= $(TOP)/grt.odb
MOUTH_SETTINGS  = PARTITION_MASTER=pca_channel PARTITION_GAP=15.12 MOUTH_REACH=50

.PHONY: check-mouth-vias probe-mouth-vias
check-mouth-vias:
	test -f $(MOUTH_CHECK_DB)
	$(call pnr_script,$(ROOT)/flow/check_mouth_vias.tcl,CHECK_DB=$(MOUTH_CHECK_DB) $(MOUTH_SETTINGS))

probe-mouth-vias:
	mkdir -p $(PROBE)
	$(call pnr_script,$(ROOT)/flow/probe_mouth_via.tcl,PROBE_DB=$(TOP)/floorplan.odb \
	  PROBE_OUT=$(PROBE)/mouth_via.odb $(MOUTH_SETTINGS))
	$(call pnr_script,$(ROOT)/flow/check_mouth_vias.tcl,CHECK_DB=$(PROBE)/mouth_via.odb \
	  $(MOUTH_SETTINGS)) > $(PROBE)/mouth_via.log 2>&1; \
	  echo $$? > $(PROBE)/mouth_via.status; cat $(PROBE)/mouth_via.log
	test "$$(cat $(PROBE)/mouth_via.status)" != 0
	grep -q "^FAIL   VDD via at .* inside the reach" $(PROBE)/mouth_via.log
	@echo "probe-mouth-vias: the mouth check fails on a via in the gap"
