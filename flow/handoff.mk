# Hand-off views of both levels

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CHANNEL_DIR = $(HANDOFF_DIR)/lpa_channel
HANDOFF_TOP_DIR = $(HANDOFF_DIR)/lpa_top
HANDOFF_PHY_DIR = $(HANDOFF_DIR)/lpa_phy
HANDOFF_CORNERS = slow typ fast

# Final databases of each level
# None of them is a prerequisite here, so that the hand-off never runs a
# stage of the flow again. The rules stop on the first one that is missing.
HANDOFF_CHANNEL_VIEWS = $(CHANNEL_FINAL_VIEW_DIR)/lpa_channel.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_FINAL_VIEW_DIR)/lpa_channel_$(corner).lib)
HANDOFF_CHANNEL_INPUTS = $(addprefix $(CHANNEL_DIR)/6_final.,odb gds v spef) $(HANDOFF_CHANNEL_VIEWS)
HANDOFF_TOP_INPUTS = $(addprefix $(TOP_DIR)/6_final.,odb gds v spef)

# Stop on a missing or empty input, naming it and what writes it
handoff_require = \
  for file in $(1); do \
    test -s $$file || { echo "handoff: $$file is missing or empty ($(2))"; exit 1; }; \
  done

# Take the manifest down before anything is checked or written
# It stands only after a whole run of make handoff, so that a failed or
# partial run never leaves it beside files that it does not describe.
handoff_begin = rm -f $(HANDOFF_DIR)/MANIFEST

# Scaled copies of one level's extraction, one a corner, into a hand-off folder
handoff_spef = \
  mkdir -p $(3) $(1)/logs && \
  env SPEF_FILE=$(1)/6_final.spef SPEF_NAME=$(2) SPEF_CORNERS="$(HANDOFF_CORNERS)" \
    SPEF_DIR=$(3) SPEF_WORK_DIR=$(1)/objects_handoff \
    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/scripts/write_spef.tcl 2>&1 \
    | tee $(1)/logs/handoff_spef.log

# Partition
HANDOFF_CHANNEL_FILES = \
  $(addprefix $(HANDOFF_CHANNEL_DIR)/lpa_channel.,gds lef v func.sdc shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHANNEL_DIR)/lpa_channel_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHANNEL_DIR)/lpa_channel_$(corner).spef)

$(CHANNEL_DIR)/handoff.stamp: FORCE
	@$(handoff_begin)
	@$(call handoff_require,$(addprefix $(CHANNEL_DIR)/6_final.,odb v spef),written by make channel-final)
	@$(call handoff_require,$(CHANNEL_DIR)/6_final.gds,written by make channel-gds)
	@$(call handoff_require,$(HANDOFF_CHANNEL_VIEWS),written by make channel-views)
	@$(STAMP) $@ $(HANDOFF_CHANNEL_INPUTS) flow/scripts/parasitics.tcl flow/scripts/write_spef.tcl

# Copies of one level's final layout, netlist, views, parasitics and constraints
# Arguments: level, its stage folder, its hand-off folder, its views, and
# what the views' copy waits for.
define handoff_level
$(3)/$(1).gds $(3)/$(1).v &: $(2)/handoff.stamp
	mkdir -p $(3)
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v

$(3)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib) &: $(5)
	mkdir -p $(3)
	cp $(4) $(3)/

$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).spef) &: $(2)/handoff.stamp
	$$(call handoff_spef,$(2),$(1),$(3))

$(3)/$(1).func.sdc $(3)/$(1).shift.sdc &: constraints/$(1).func.sdc constraints/$(1).shift.sdc
	mkdir -p $(3)
	cp $$^ $(3)/
endef

$(eval $(call handoff_level,lpa_channel,$(CHANNEL_DIR),$(HANDOFF_CHANNEL_DIR),$(HANDOFF_CHANNEL_VIEWS),$(CHANNEL_DIR)/handoff.stamp))

# PHY, copied as committed
HANDOFF_PHY_SOURCES = views/lpa_phy.lef views/lpa_phy_slow.lib views/lpa_phy_typ.lib views/lpa_phy_fast.lib \
  tb/lpa_phy_model.sv
HANDOFF_PHY_FILES = $(addprefix $(HANDOFF_PHY_DIR)/,$(notdir $(HANDOFF_PHY_SOURCES)))

$(HANDOFF_PHY_FILES) &: $(HANDOFF_PHY_SOURCES)
	mkdir -p $(dir $@)
	cp $^ $(HANDOFF_PHY_DIR)/

# Partition and PHY
# Each PHY copy is compared with its committed file on every run, so that
# a copy changed in the hand-off folder is caught too, not only a stale one.
handoff-channel: $(HANDOFF_CHANNEL_FILES) $(HANDOFF_PHY_FILES)
	@for file in $(HANDOFF_PHY_SOURCES); do \
	  copy=$(HANDOFF_PHY_DIR)/$$(basename $$file); \
	  cmp $$file $$copy || \
	    { echo "handoff: $$copy differs from the committed $$file"; exit 1; }; \
	done
	@echo "handoff: $(HANDOFF_CHANNEL_DIR) and $(HANDOFF_PHY_DIR) complete"

# Top level views, one session a corner
# With several corners loaded, the fast view would take the slow corner's
# delays and hide hold misses.
TOP_TYP_LIBS = $(call TOP_CORNER_LIBS,typ_1p20V_25C,typ_1p20V_25C,typ)
TOP_FINAL_VIEW_DIR = $(TOP_DIR)/views_final
TOP_FINAL_VIEW_ENV = \
  TOP_ODB=$(TOP_DIR)/6_final.odb \
  TOP_SPEF=$(TOP_DIR)/6_final.spef \
  TOP_SDC=$(TOP_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEW_DIR=$(TOP_FINAL_VIEW_DIR)

top_view = \
  mkdir -p $(TOP_DIR)/logs && \
  env $(TOP_FINAL_VIEW_ENV) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/scripts/top_views.tcl 2>&1 \
    | tee $(TOP_DIR)/logs/top_views_final_$(1).log

# The top is timed on the partition's views as they are handed off, so
# CHANNEL_VIEW_DIR must hold the same files as the partition's views_final,
# as it does in make signoff.
$(TOP_DIR)/views_final.stamp: FORCE
	@$(handoff_begin)
	@$(call handoff_require,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef,written by make top-final)
	@$(call handoff_require,$(HANDOFF_CHANNEL_VIEWS),written by make channel-views)
	@$(call handoff_require,$(sort $(TOP_SLOW_LIBS) $(TOP_TYP_LIBS) $(TOP_FAST_LIBS)),a view the top is timed with)
	@for view in lpa_channel.lef $(foreach corner,$(HANDOFF_CORNERS),lpa_channel_$(corner).lib); do \
	  cmp -s $(CHANNEL_VIEW_DIR)/$$view $(CHANNEL_FINAL_VIEW_DIR)/$$view || \
	    { echo "handoff: $(CHANNEL_VIEW_DIR)/$$view is not the partition view handed off," \
	      "$(CHANNEL_FINAL_VIEW_DIR)/$$view; set CHANNEL_VIEW_DIR=$(CHANNEL_FINAL_VIEW_DIR)"; exit 1; }; \
	done
	@$(STAMP) $@ -s '$(TOP_FINAL_VIEW_ENV) $(TOP_SLOW_LIBS) $(TOP_TYP_LIBS) $(TOP_FAST_LIBS)' \
	  $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SDC) $(sort $(TOP_SLOW_LIBS) $(TOP_TYP_LIBS) $(TOP_FAST_LIBS)) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/views.tcl flow/scripts/top_views.tcl

$(TOP_FINAL_VIEW_DIR)/lpa_top.lef $(TOP_FINAL_VIEW_DIR)/lpa_top_slow.lib &: $(TOP_DIR)/views_final.stamp
	$(call top_view,slow,$(TOP_SLOW_LIBS))

$(TOP_FINAL_VIEW_DIR)/lpa_top_typ.lib: $(TOP_DIR)/views_final.stamp
	$(call top_view,typ,$(TOP_TYP_LIBS))

$(TOP_FINAL_VIEW_DIR)/lpa_top_fast.lib: $(TOP_DIR)/views_final.stamp
	$(call top_view,fast,$(TOP_FAST_LIBS))

# Top level
HANDOFF_TOP_VIEWS = $(TOP_FINAL_VIEW_DIR)/lpa_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL_VIEW_DIR)/lpa_top_$(corner).lib)
HANDOFF_TOP_FILES = \
  $(addprefix $(HANDOFF_TOP_DIR)/lpa_top.,gds lef v func.sdc shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/lpa_top_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/lpa_top_$(corner).spef)

$(TOP_DIR)/handoff.stamp: FORCE
	@$(handoff_begin)
	@$(call handoff_require,$(HANDOFF_TOP_INPUTS),written by make top-final)
	@$(STAMP) $@ $(HANDOFF_TOP_INPUTS) flow/scripts/parasitics.tcl flow/scripts/write_spef.tcl

# The top's GDS has the partition's merged
$(eval $(call handoff_level,lpa_top,$(TOP_DIR),$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_VIEWS)))

handoff-top: $(HANDOFF_TOP_FILES)
	@echo "handoff: $(HANDOFF_TOP_DIR) complete"

# Manifest rows: file in the hand-off, stage database it was written from, source
# Arguments of handoff_rows: level, its stage folder, its views folder.
handoff_rows = \
  $(1)/$(1).gds $(1)/6_final.odb $(2)/6_final.gds \
  $(1)/$(1).lef $(1)/6_final.odb $(3)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(1)/6_final.odb $(3)/$(1)_$(corner).lib) \
  $(1)/$(1).v $(1)/6_final.odb $(2)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef $(1)/6_final.odb $(2)/6_final.spef) \
  $(foreach mode,func shift,$(1)/$(1).$(mode).sdc committed constraints/$(1).$(mode).sdc)
HANDOFF_ROWS = \
  $(call handoff_rows,lpa_channel,$(CHANNEL_DIR),$(CHANNEL_FINAL_VIEW_DIR)) \
  $(call handoff_rows,lpa_top,$(TOP_DIR),$(TOP_FINAL_VIEW_DIR)) \
  $(foreach file,$(HANDOFF_PHY_SOURCES),lpa_phy/$(notdir $(file)) committed $(file))

# Both levels and the manifest
handoff: handoff-channel handoff-top
	@$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_DIR) $(BUILD_DIR) $(HANDOFF_ROWS)
