# Channel partition flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build
THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
STAMP = scripts/stamp.sh
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Standard cells are timed with the kit's Liberty (revision 0.1.4), not the
# flow platform's older copy (0.1.3).
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

CHANNEL_DIR = $(BUILD_DIR)/lpa_channel
CHANNEL_SDC ?= constraints/lpa_channel.func.sdc
CHANNEL_RTL ?= \
  rtl/lpa_pkg.sv \
  rtl/lpa_channel.sv \
  rtl/lpa_channel_regs.sv \
  rtl/lpa_decoder.sv \
  rtl/lpa_die_state.sv \
  rtl/lpa_comparator.sv \
  rtl/lpa_record_former.sv \
  rtl/lpa_history.sv \
  rtl/lpa_clock_gate.sv \
  rtl/lpa_reset_sync.sv \
  rtl/lpa_sram_2p_256x32.sv \
  rtl/lpa_sram_2p_512x32.sv

# Every stage
CHANNEL_ENV = \
  DESIGN_NAME=lpa_channel \
  STAGE_DIR=$(CHANNEL_DIR) \
  SDC_FILE=$(CHANNEL_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LIB_FILES="$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

# Floorplan
# The outline is sized for 53% utilization with scan flops, once the SRAMs
# and their keep-outs are taken out (make utilization prints the height).
# The history row holds the record former's queue and the history's write
# and read registers, and its nets run east to west to the row's one open
# end. With the queue of six entries, its global routing overflowed near
# that end in the tree stage at 60 um, and again in one of two runs at 72 um.
# The die-state row keeps its height: 24 um taller, it left the die-state
# update split across its lower SRAM, with a wire round the macro on a path
# of about 7 ns.
CHANNEL_PIN_ZONE = 1400 1735
CHANNEL_PIN_GROUPS = beat_ rec_ evt_ cfg_ cap_ sts_ chan_id clk rst_n scan_ test_mode
CHANNEL_FLOORPLAN_ENV = \
  DIE_SIZE="1750 819" \
  CORE_MARGIN=10 \
  MACRO_KEEPOUT=10 \
  HISTORY_ROW=84 \
  DIE_STATE_ROW=225.6 \
  PIN_ZONE="$(CHANNEL_PIN_ZONE)" \
  PIN_GROUPS="$(CHANNEL_PIN_GROUPS)" \
  PORT_REACH=110 \
  ROUTING_LAYERS="Metal2 Metal5"

# Scan
CHANNEL_SCAN_ENV = \
  SCAN_CHAINS=4

# Power grid
CHANNEL_PDN_ENV = \
  STRAP_WIDTH=4.0 \
  STRAP_PITCH=50.0 \
  CORE_M5_WIDTH=2.0 \
  CORE_M5_PITCH=100.0 \
  CORE_M5_SHORTEST=20.0 \
  MACRO_KEEPOUT=10 \
  SRAM_STRAP_WIDTH=1.6 \
  SRAM_STRAP_PITCH=12.0 \
  RAIL_VIA_COLUMNS=2

# Placement
# Repair holds every net's capacitance this many percent below the kit's
# 0.3 pF, in placement and in the repairs of later stages
CHANNEL_CAP_MARGIN = 50

CHANNEL_PLACE_ENV = \
  PLACE_DENSITY=0.62 \
  CAPTURE_REACH=30 \
  MACRO_KEEPOUT=10 \
  PORT_BUFFER=sg13g2_buf_2 \
  CAP_MARGIN=$(CHANNEL_CAP_MARGIN) \
  PIN_ZONE="$(CHANNEL_PIN_ZONE)" \
  PIN_GROUPS="$(CHANNEL_PIN_GROUPS)" \
  SCAN_CHAINS=4

# Floorplan targets
# These are typed apart from the settings above, so that a wrong setting is
# caught by make check-floorplan rather than repeated in it.
CHANNEL_CHECK_ENV = \
  UTILIZATION_TARGET=53 \
  UTILIZATION_TOLERANCE=3 \
  MACRO_KEEPOUT=10 \
  PAIRED_MACROS="RM_IHPSG13_2P_*" \
  MACRO_EDGE=north \
  PIN_RULES="{* south 1400 1735}" \
  PIN_GROUPS="beat_ rec_ evt_ cfg_ cap_ sts_ chan_id clk rst_n scan_ test_mode" \
  SCAN_CHAINS=4 \
  LIMITS=signoff/lpa_channel.limits.toml

# Run one of the project's stages on the partition
channel_stage = \
  mkdir -p $(CHANNEL_DIR)/logs && \
  env $(CHANNEL_ENV) $(2) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
    flow/scripts/$(1).tcl 2>&1 | tee $(CHANNEL_DIR)/logs/$(1).log

# Run one of the project's checks on a partition database
channel_check = \
  env $(CHANNEL_ENV) $(CHANNEL_CHECK_ENV) CHECK_DB=$(CHANNEL_DIR)/$(2) \
    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/$(1).tcl 2>&1 \
    | tee $(CHANNEL_DIR)/logs/$(1).log

.PHONY: channel-synth channel-floorplan channel-place channel-picture channel-picture-final FORCE
FORCE:

channel-synth: $(CHANNEL_DIR)/1_synth.odb
channel-floorplan: $(CHANNEL_DIR)/2_pdn.odb
channel-place: $(CHANNEL_DIR)/3_place.odb
channel-picture: $(CHANNEL_DIR)/3_place.png
channel-picture-final: $(CHANNEL_DIR)/6_final.png

# Synthesis through ORFS
ORFS_ARGS = \
  -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(abspath flow/lpa_channel/config.mk) \
  CHANNEL_RTL="$(abspath $(CHANNEL_RTL))" \
  CHANNEL_SDC=$(abspath $(CHANNEL_SDC)) \
  WORK_HOME=$(abspath $(CHANNEL_DIR)/orfs) \
  RESULTS_DIR=$(abspath $(CHANNEL_DIR)) \
  LOG_DIR=$(abspath $(CHANNEL_DIR)/logs) \
  REPORTS_DIR=$(abspath $(CHANNEL_DIR)/reports) \
  OBJECTS_DIR=$(abspath $(CHANNEL_DIR)/objects) \
  NUM_CORES=$(THREADS) \
  YOSYS_EXE=$(shell command -v $(YOSYS)) \
  OPENROAD_EXE=$(shell command -v $(OPENROAD))

$(CHANNEL_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ -s '$(CHANNEL_RTL)' $(CHANNEL_RTL) $(CHANNEL_SDC) flow/lpa_channel/config.mk

# Set TERM and a short TMPDIR, without which abc hangs on this machine.
$(CHANNEL_DIR)/1_synth.odb: $(CHANNEL_DIR)/synth.stamp
	@test -n "$(FLOW_HOME)" || { echo "flow: FLOW_HOME is not set"; exit 1; }
	rm -f $(CHANNEL_DIR)/1_*
	TERM=xterm TMPDIR=/tmp $(MAKE) $(ORFS_ARGS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(CHANNEL_DIR)/1_2_yosys.v $(CHANNEL_DIR)/1_synth.v

# Own stages, each rerun when its input database, scripts or settings change
$(CHANNEL_DIR)/floorplan.stamp: $(CHANNEL_DIR)/1_synth.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_FLOORPLAN_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/channel_floorplan.tcl

$(CHANNEL_DIR)/2_floorplan.odb: $(CHANNEL_DIR)/floorplan.stamp
	$(call channel_stage,channel_floorplan,$(CHANNEL_FLOORPLAN_ENV))

$(CHANNEL_DIR)/scan.stamp: $(CHANNEL_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_SCAN_ENV)' $< \
	  flow/scripts/common.tcl flow/scripts/channel_scan.tcl

$(CHANNEL_DIR)/2_scan.odb: $(CHANNEL_DIR)/scan.stamp
	$(call channel_stage,channel_scan,$(CHANNEL_SCAN_ENV))

$(CHANNEL_DIR)/pdn.stamp: $(CHANNEL_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_PDN_ENV)' $< \
	  flow/scripts/common.tcl flow/scripts/channel_pdn.tcl

$(CHANNEL_DIR)/2_pdn.odb: $(CHANNEL_DIR)/pdn.stamp
	$(call channel_stage,channel_pdn,$(CHANNEL_PDN_ENV))

$(CHANNEL_DIR)/place.stamp: $(CHANNEL_DIR)/2_pdn.odb FORCE
	@$(STAMP) $@ -s '$(CHANNEL_ENV) $(CHANNEL_PLACE_ENV)' $< $(CHANNEL_SDC) \
	  flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/channel_place.tcl

$(CHANNEL_DIR)/3_place.odb: $(CHANNEL_DIR)/place.stamp
	$(call channel_stage,channel_place,$(CHANNEL_PLACE_ENV))

# The picture needs the GUI, drawn off screen
$(CHANNEL_DIR)/%.png: $(CHANNEL_DIR)/%.odb flow/scripts/channel_picture.tcl
	rm -f $@
	env $(CHANNEL_ENV) PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) \
	  flow/scripts/channel_picture.tcl 2>&1 | tee $(CHANNEL_DIR)/logs/channel_picture_$*.log
	test -s $@
