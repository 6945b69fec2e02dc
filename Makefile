# ============================================================================
# Makefile : build entry of the resampler
# ============================================================================

BUILD        := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE   := $(BUILD)/kit_update
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# DONT_TOUCH holds the reset bypass muxes apart from the logic they feed,
# so that case analysis on test_mode cuts the bypass.

ars_lane_RTL        := rtl/ars_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
ars_lane_MACRO_LIBS  = $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram7_128x64.lib
ars_lane_BLACKBOXES :=
ars_lane_DONT_TOUCH := rst
ars_lane_CLOCKS     := clk

# The lanes are hardened blocks at the top: their slow view once the lane
# layout has written it, else their ports alone.
ars_top_RTL         := $(ars_lane_RTL) $(wildcard rtl/top/*.sv)
ars_top_MACRO_LIBS   = $(LIB_DIR)/fakeram_256x64.lib $(wildcard $(BUILD)/ars_lane/views/ars_lane_SS.lib)
ars_top_BLACKBOXES  := ars_lane
ars_top_DONT_TOUCH  := u_core_reset u_fabric_reset u_core_reset_fabric
ars_top_CLOCKS      := clk hclk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: kit-update synth-lane synth-top equiv-lane equiv-top model

kit-update: $(KIT_UPDATE)/dont_use.txt

$(KIT_UPDATE)/dont_use.txt: flow/kit_update.py
	python3 flow/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE)

synth-lane: $(BUILD)/ars_lane/synth.v
synth-top: $(BUILD)/ars_top/synth.v

equiv-lane: $(BUILD)/ars_lane/equiv.log
equiv-top: $(BUILD)/ars_top/equiv.log

model: ; $(MAKE) -C model/murphi

include tools/tools.mk
-include flow/layout.mk
-include tb/bench.mk
