# Channel partition synthesis settings

export DESIGN_NAME = lpa_channel
export PLATFORM = ihp-sg13g2

# Sources and constraints come from flow/flow.mk
export VERILOG_FILES = $(CHANNEL_RTL)
export SDC_FILE = $(CHANNEL_SDC)
export SYNTH_HDL_FRONTEND = slang

# Kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Standard cells from the kit's Liberty (revision 0.1.4)
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Map at the slow corner, where the clock is closed
export LIB_FILES = $(SLOW_LIB_FILES)

# Map with abc's speed script
# The speed script maps for delay against the clock period, which the flow
# reads from the constraints (8500 ps). The die state's single-cycle update
# is the partition's longest path: from the die-state SRAM's read registers
# to update_pending_write, the area script, which recovers area on every cone
# up to the longest one, mapped it in 55 cells (5.2 ns at the slow corner
# before placement), and the speed script in about 29 (4.5 ns), for about 1%
# more cell area. The die state subtracts times in blocks of 13 bits with a
# carry select in its RTL, so that no mapping can turn its 52-bit
# subtractions into one carry chain.
export ABC_AREA = 0

# Map the die state and the decoder apart from the rest
# abc recovers area on every cone up to the depth of the deepest path that it
# is given. Mapped with the die state's single-cycle update, the adders of the
# history and the record former became ripple chains that failed by over a
# nanosecond once placed. The rest of the partition stays flat. The slang
# front end names each module after its instance.
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = lpa_die_state$$lpa_channel.u_die_state lpa_decoder$$lpa_channel.u_decoder
