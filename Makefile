# Lifeline-PA build

.PHONY: all ci model fourstate check-floorplan utilization signoff phy-views
all: channel-place

include flow/flow.mk
include flow/checks.mk
-include flow/lpa_top.mk
include flow/physical_checks.mk
-include flow/channel_back.mk
-include flow/top_back.mk
-include flow/merge_bench.mk

ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

fourstate:
	tests/fourstate/run.sh

# Floorplan and scan targets on the placed partition
check-floorplan: $(CHANNEL_DIR)/3_place.odb
	$(call channel_check,check_floorplan,3_place.odb)

# Utilization at the floorplan, with scan flops and without the SRAMs' keep-outs
utilization: $(CHANNEL_DIR)/2_floorplan.odb
	$(call channel_check,utilization,2_floorplan.odb)

# PHY abstract, written again from its pin plan
# The committed view must equal this one ([[rebuilt]] in the top's sign-off).
phy-views: $(BUILD_DIR)/views/lpa_phy.lef

$(BUILD_DIR)/views/lpa_phy.lef: scripts/make_phy_lef.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/make_phy_lef.py $@

# Both levels from the sources to GDS, sign-off of each, and the own checks
# The top is built on the views of the partition's final database. Every
# step runs even when an earlier one fails, and the target fails at the end
# if any did.
SIGNOFF_DIR = $(BUILD_DIR)/signoff
signoff:
	@failed=""; \
	step() { name=$$1; shift; echo "signoff: $$name"; "$$@" || failed="$$failed $$name"; }; \
	step partition $(MAKE) channel-final channel-gds channel-views THREADS=$(THREADS); \
	step top $(MAKE) top-final CHANNEL_VIEW_DIR=$(CHANNEL_DIR)/views_final THREADS=$(THREADS); \
	step phy-views $(MAKE) phy-views; \
	step lpa_channel signoff run signoff/lpa_channel.toml -j $(THREADS) --out $(SIGNOFF_DIR)/lpa_channel; \
	step lpa_top signoff run signoff/lpa_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/lpa_top; \
	for check in check-floorplan check-tm2 check-phy-supply scan-sim flat-timing check-skew fourstate; do \
	  step $$check $(MAKE) $$check CHANNEL_VIEW_DIR=$(CHANNEL_DIR)/views_final THREADS=$(THREADS); \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
