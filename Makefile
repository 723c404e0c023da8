# Lifeline-PA build

.PHONY: all ci model fourstate queue-bound check-floorplan check-floorplan-channel utilization signoff phy-views handoff handoff-channel handoff-top
all: channel-place

include flow/flow.mk
include flow/checks.mk
-include flow/lpa_top.mk
include flow/physical_checks.mk
-include flow/channel_back.mk
-include flow/top_back.mk
include flow/handoff.mk
include flow/docs.mk
-include flow/merge_bench.mk
-include flow/wire_calibration.mk

ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

fourstate:
	tests/fourstate/run.sh

# Reachable states of the record former's queue, and the same search on the earlier three-entry queue, which must overflow
queue-bound:
	tests/queue/queue_bound.py
	! tests/queue/queue_bound.py --depth 3 >/dev/null

# Floorplan and scan targets on the placed partition, and the top's floorplan
check-floorplan: check-floorplan-channel check-floorplan-top

check-floorplan-channel: $(CHANNEL_DIR)/3_place.odb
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
# The top is built on the views of the partition's final database, beside
# the partition's sign-off. Every step whose inputs exist runs even when
# another fails, and the target fails at the end if any failed or could not
# run. Each step's log is in build/signoff/steps.
signoff:
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) scripts/signoff_all.sh
