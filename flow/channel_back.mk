# Channel partition flow after placement

# Liberty of each corner
CHANNEL_SIGNOFF_LIBS = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(2).lib
CHANNEL_SLOW_LIBS = $(call CHANNEL_SIGNOFF_LIBS,slow_1p08V_125C,slow_1p08V_125C)
CHANNEL_TYP_LIBS = $(call CHANNEL_SIGNOFF_LIBS,typ_1p20V_25C,typ_1p20V_25C)
CHANNEL_FAST_LIBS = $(call CHANNEL_SIGNOFF_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)
CHANNEL_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Settings of every stage after placement
# These stages time the slow and the fast corner together.
CHANNEL_BACK_ENV = \
  SLOW_LIBS="$(CHANNEL_SLOW_LIBS)" \
  FAST_LIBS="$(CHANNEL_FAST_LIBS)" \
  DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  SCAN_ENABLE_DELAY=2.0

# Scan stitching
CHANNEL_STITCH_ENV = \
  SCAN_CHAINS=4 \
  STITCH_BAND=20 \
  SYNC_FIRST_STAGES="*first_q*" \
  PORT_BUFFER=sg13g2_buf_4

# Layer settings of every global route
# Global routing sees no free track over the SRAMs, whose Metal4 supply pins
# leave gaps narrower than a routing cell, so every route from the rows
# between the macros runs through the gap between the two pairs. Metal4 and Metal5 are therefore not derated. Metal2 keeps the most
# room for pin access that global routing allows without overflow (0.65 on
# Metal2, 0.5 on Metal3 and 0.15 above left 5,000 overflows).
CHANNEL_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.2 Metal4 0.0 Metal5 0.0

# Slew repair on global routes, in percent below the kit's limit of 2.5 ns
CHANNEL_SLEW_MARGIN = 60

# Clock tree and its timing repair
# The kit's Liberty limits every net to a fanout of 8, clock nets included.
# Repair runs on global routes, with the layer settings of the routing stage.
CHANNEL_CTS_ENV = \
  ROUTING_LAYERS="Metal2 Metal5" \
  LAYER_ADJUSTMENTS="$(CHANNEL_LAYER_ADJUSTMENTS)" \
  CTS_CLUSTER_SIZE=8 \
  CTS_CLUSTER_DIAMETER=100 \
  CTS_BUF_DISTANCE=200 \
  ROW_CLOCK_BUFFER=sg13g2_buf_16 \
  MACRO_KEEPOUT=10 \
  SLEW_MARGIN=$(CHANNEL_SLEW_MARGIN) \
  CAP_MARGIN=$(CHANNEL_CAP_MARGIN) \
  SETUP_MARGIN=0.3 \
  HOLD_MARGIN=0.05

# Global routing
# Detailed routing starts only when global routing leaves no overflow and
# the worst setup slack at the slow corner is no worse than the gate. The
# ECO stage repairs what is left on the routed database. The gate leaves
# room for one path behind a net over the capacitance limit, which the ECO
# stage splits (channel-route-10 missed by 0.255 ns on a 477 fF net), or for
# logic-deep paths that meet the limits after extraction: channel-route-13
# missed by 0.324 ns on 45 levels of die-state logic with no net above
# 0.07 pF, and channel-route-6 gained 0.25 ns from global route to sign-off.
CHANNEL_SETUP_GATE ?= -0.35
CHANNEL_GRT_ENV = \
  ROUTING_LAYERS="Metal2 Metal5" \
  LAYER_ADJUSTMENTS="$(CHANNEL_LAYER_ADJUSTMENTS)" \
  ANTENNA_DIODE=sg13g2_antennanp \
  ANTENNA_ITERATIONS=5 \
  ANTENNA_RATIO_MARGIN=30 \
  SLEW_MARGIN=$(CHANNEL_SLEW_MARGIN) \
  CAP_MARGIN=$(CHANNEL_CAP_MARGIN) \
  SETUP_MARGIN=0.1 \
  HOLD_MARGIN=0.05 \
  SETUP_GATE=$(CHANNEL_SETUP_GATE) \
  SRAM_EDGE_BAND=12.0

# Detailed routing
# One round of antenna repair: each round moves the cells beside its diodes
# and routes the whole partition again, and channel-route-10's three rounds
# took the router's markers from 6 to 10, 16 and 22, over the limit of
# 20. What one round leaves goes to the ECO stage, which repairs antennas
# and routes only the nets it touches.
# The ECO stage also takes the router's last markers: it takes the wires off
# every net within REROUTE_REACH of each and routes them again in a session
# of its own, and fails on any marker that is left. The route stage stops
# above 50 markers, a count that says the iterations are not converging;
# channel-route-13 ended at 21, all in the port window.
CHANNEL_DRT_ENV = \
  ROUTE_ITERATIONS=30 \
  ROUTE_VIOLATIONS_MAX=50 \
  ROUTING_LAYERS="Metal2 Metal5" \
  ANTENNA_DIODE=sg13g2_antennanp \
  ANTENNA_ROUNDS=1 \
  RCX_RULES=$(CHANNEL_RCX_RULES)

# Timing fixes on the routed database
# The ECO routes every signal net again from its guides (ECO_ROUTE_ALL),
# with the route stage's iteration limit; its routing stops after
# ECO_ROUTE_ITERATIONS, and routes again round the markers left, up to
# ECO_REROUTE_ROUNDS times. Since every wire changes, sizing aims at a
# setup margin of 0.08 ns; the new wires can still take more than that from
# a path, and the stage reports the slack after them without repairing it.
CHANNEL_ECO_ENV = \
  REROUTE_REACH=20 \
  ECO_ROUTE_ALL=1 \
  ECO_ROUTE_ITERATIONS=30 \
  ECO_REROUTE_ROUNDS=3 \
  SPLIT_BUFFER=sg13g2_buf_8 \
  SLOW_LIBS="$(CHANNEL_SLOW_LIBS)" \
  FAST_LIBS="$(CHANNEL_FAST_LIBS)" \
  ROUTING_LAYERS="Metal2 Metal5" \
  LAYER_ADJUSTMENTS="$(CHANNEL_LAYER_ADJUSTMENTS)" \
  ANTENNA_DIODE=sg13g2_antennanp \
  ANTENNA_ROUNDS=3 \
  RCX_RULES=$(CHANNEL_RCX_RULES) \
  SETUP_MARGIN=0.08 \
  HOLD_MARGIN=0.05

# Fill and final checks
CHANNEL_FINAL_ENV = \
  SLOW_LIBS="$(CHANNEL_SLOW_LIBS)" \
  FAST_LIBS="$(CHANNEL_FAST_LIBS)" \
  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
  RCX_RULES=$(CHANNEL_RCX_RULES)

# Stream with the platform's layer map and the kit's cell and SRAM layouts
# The technology file's LEF paths are written relative to the DEF's folder,
# where KLayout looks for them.
CHANNEL_GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHANNEL_GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
CHANNEL_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KLAYOUT ?= klayout

# Views for the top, from the final database
CHANNEL_FINAL_VIEW_DIR = $(CHANNEL_DIR)/views_final

# Run one of the back-end stages on the partition, with its own log
channel_back_stage = \
  mkdir -p $(CHANNEL_DIR)/logs && \
  env $(CHANNEL_ENV) $(CHANNEL_BACK_ENV) $(3) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
    flow/scripts/$(1).tcl 2>&1 | tee $(CHANNEL_DIR)/logs/$(2).log

.PHONY: channel-stitch channel-cts channel-grt channel-route channel-eco channel-final channel-gds channel-views
channel-stitch: $(CHANNEL_DIR)/3_stitch.odb
channel-cts: $(CHANNEL_DIR)/4_cts.odb
channel-grt: $(CHANNEL_DIR)/5_1_grt.odb
channel-route: $(CHANNEL_DIR)/5_2_route.odb
channel-eco: $(CHANNEL_DIR)/5_3_eco.odb
channel-final: $(CHANNEL_DIR)/6_final.odb
channel-gds: $(CHANNEL_DIR)/6_final.gds
channel-views: $(CHANNEL_FINAL_VIEW_DIR)/lpa_channel.lef $(CHANNEL_FINAL_VIEW_DIR)/lpa_channel_slow.lib \
  $(CHANNEL_FINAL_VIEW_DIR)/lpa_channel_typ.lib $(CHANNEL_FINAL_VIEW_DIR)/lpa_channel_fast.lib

# Stages, each rerun when its input database, scripts or settings change
$(CHANNEL_DIR)/stitch.stamp: $(CHANNEL_DIR)/3_place.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_BACK_ENV) $(CHANNEL_STITCH_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/channel_stitch.tcl

$(CHANNEL_DIR)/3_stitch.odb: $(CHANNEL_DIR)/stitch.stamp
	$(call channel_back_stage,channel_stitch,channel_stitch,$(CHANNEL_STITCH_ENV))

$(CHANNEL_DIR)/cts.stamp: $(CHANNEL_DIR)/3_stitch.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_BACK_ENV) $(CHANNEL_CTS_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/corners.tcl flow/scripts/channel_cts.tcl

$(CHANNEL_DIR)/4_cts.odb: $(CHANNEL_DIR)/cts.stamp
	$(call channel_back_stage,channel_cts,channel_cts,$(CHANNEL_CTS_ENV))

$(CHANNEL_DIR)/grt.stamp: $(CHANNEL_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_BACK_ENV) $(CHANNEL_GRT_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/corners.tcl flow/scripts/channel_route.tcl

$(CHANNEL_DIR)/5_1_grt.odb: $(CHANNEL_DIR)/grt.stamp
	$(call channel_back_stage,channel_route,channel_grt,ROUTE_STEP=global $(CHANNEL_GRT_ENV))

$(CHANNEL_DIR)/route.stamp: $(CHANNEL_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_BACK_ENV) $(CHANNEL_DRT_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/corners.tcl flow/scripts/channel_route.tcl

# Detailed routing also writes 5_2_route.spef, which the ECO reads
$(CHANNEL_DIR)/5_2_route.odb: $(CHANNEL_DIR)/route.stamp
	$(call channel_back_stage,channel_route,channel_route,ROUTE_STEP=detailed $(CHANNEL_DRT_ENV))

$(CHANNEL_DIR)/eco.stamp: $(CHANNEL_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_BACK_ENV) $(CHANNEL_ECO_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/corners.tcl flow/scripts/routing.tcl flow/scripts/channel_eco.tcl

$(CHANNEL_DIR)/5_3_eco.odb: $(CHANNEL_DIR)/eco.stamp
	$(call channel_back_stage,channel_eco,channel_eco,$(CHANNEL_ECO_ENV))

$(CHANNEL_DIR)/final.stamp: $(CHANNEL_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_BACK_ENV) $(CHANNEL_FINAL_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/corners.tcl flow/scripts/supplies.tcl \
	  flow/scripts/channel_final.tcl

# The final stage also writes 6_final.def, 6_final.v, 6_final.spef and 6_final.sdc
$(CHANNEL_DIR)/6_final.odb: $(CHANNEL_DIR)/final.stamp
	$(call channel_back_stage,channel_final,channel_final,$(CHANNEL_FINAL_ENV))

# Technology file for streaming, next to the DEF
$(CHANNEL_DIR)/objects/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CHANNEL_GDS_LEFS) --reference-dir $(CHANNEL_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

# Stream the GDS, failing on a cell without layout or a LEF that KLayout missed
$(CHANNEL_DIR)/6_final.gds: $(CHANNEL_DIR)/6_final.odb $(CHANNEL_DIR)/objects/klayout.lyt
	rm -f $@
	GDS_ALLOW_EMPTY='$(CHANNEL_GDS_EMPTY)' $(KLAYOUT) -zz -rd design_name=lpa_channel \
	  -rd in_def=$(CHANNEL_DIR)/6_final.def \
	  -rd in_files="$(CHANNEL_GDS_FILES)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(CHANNEL_DIR)/objects/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CHANNEL_DIR)/logs/channel_gds.log
	! grep -E '^Warning|\[ERROR\]' $(CHANNEL_DIR)/logs/channel_gds.log
	test -s $@
	@echo "gds: $@ streamed"

# Views, one session a corner
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.
CHANNEL_FINAL_VIEW_ENV = \
  CHANNEL_ODB=$(CHANNEL_DIR)/6_final.odb \
  CHANNEL_SPEF=$(CHANNEL_DIR)/6_final.spef \
  CHANNEL_SDC=$(CHANNEL_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEW_DIR=$(CHANNEL_FINAL_VIEW_DIR)

channel_view = \
  mkdir -p $(CHANNEL_DIR)/logs && \
  env $(CHANNEL_FINAL_VIEW_ENV) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/scripts/channel_views.tcl 2>&1 \
    | tee $(CHANNEL_DIR)/logs/channel_views_final_$(1).log

$(CHANNEL_DIR)/views_final.stamp: $(CHANNEL_DIR)/6_final.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_FINAL_VIEW_ENV) $(CHANNEL_SLOW_LIBS) $(CHANNEL_TYP_LIBS) $(CHANNEL_FAST_LIBS)' $< $(CHANNEL_SDC) flow/scripts/parasitics.tcl flow/scripts/views.tcl flow/scripts/channel_views.tcl

$(CHANNEL_FINAL_VIEW_DIR)/lpa_channel.lef $(CHANNEL_FINAL_VIEW_DIR)/lpa_channel_slow.lib &: $(CHANNEL_DIR)/views_final.stamp
	$(call channel_view,slow,$(CHANNEL_SLOW_LIBS))

$(CHANNEL_FINAL_VIEW_DIR)/lpa_channel_typ.lib: $(CHANNEL_DIR)/views_final.stamp
	$(call channel_view,typ,$(CHANNEL_TYP_LIBS))

$(CHANNEL_FINAL_VIEW_DIR)/lpa_channel_fast.lib: $(CHANNEL_DIR)/views_final.stamp
	$(call channel_view,fast,$(CHANNEL_FAST_LIBS))
