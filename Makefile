# ============================================================================
# Makefile : build entry of the resampler
# ============================================================================

BUILD          := build
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE     := $(BUILD)/kit_update
LAYER_RC       := $(PLATFORM_DIR)/setRC.tcl
RC_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
STATUS_SRC     := $(BUILD)/status
GRADE_SRC      := $(BUILD)/grade_src
SPARE_SRC      := $(BUILD)/spare_src
STATUS_DIR     := $(BUILD)/ars_top_status
SPARE_LANE_DIR := $(BUILD)/ars_lane_spare
SPARE_TOP_DIR  := $(BUILD)/ars_top_spare
FIX_SRC        := $(BUILD)/fix_src
FIX_LANE_DIR   := $(BUILD)/ars_lane_fix
FIX_TOP_DIR    := $(BUILD)/ars_top_fix
SPAN_SRC       := $(BUILD)/span_src
SPAN_LANE_DIR  := $(BUILD)/ars_lane_span
SPAN_TOP_DIR   := $(BUILD)/ars_top_span
GRADE_FIX_SRC  := $(BUILD)/grade_fix_src

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# DONT_TOUCH holds the reset bypass muxes apart from the logic they feed,
# so that case analysis on test_mode cuts the bypass.

RTL_DIR             ?= rtl
ars_lane_RTL        := $(RTL_DIR)/ars_pkg.sv $(wildcard $(RTL_DIR)/common/*.sv) $(wildcard $(RTL_DIR)/lane/*.sv)
ars_lane_MACRO_LIBS  = $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram7_128x64.lib
ars_lane_BLACKBOXES :=
ars_lane_DONT_TOUCH :=
ars_lane_CLOCKS     := clk

# The lanes are hardened blocks at the top, synthesized against the routed
# lane's slow view. The view is a prerequisite, so that the top's netlist
# does not depend on the order of a parallel build.
ars_top_RTL         := $(ars_lane_RTL) $(wildcard $(RTL_DIR)/top/*.sv)
ars_top_MACRO_LIBS   = $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/ars_lane/views/ars_lane_SS.lib
ars_top_BLACKBOXES  := ars_lane
ars_top_DONT_TOUCH  := u_core_reset u_fabric_reset u_core_reset_fabric
ars_top_CLOCKS      := clk hclk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: ci kit-update synth-lane synth-top equiv-lane equiv-top sdc-lane sdc-top model

kit-update: $(KIT_UPDATE)/dont_use.txt

# The gate trees that replace the barred three-input gates leave out the
# cells that the layout flow never places (flow/lane/settings.tcl).
KIT_AVOID := '*x1p*_ASAP7*' '*xp*_ASAP7*'

$(KIT_UPDATE)/dont_use.txt: flow/kit_update.py
	python3 flow/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE) --avoid $(KIT_AVOID)

$(KIT_UPDATE)/replacements.tcl: $(KIT_UPDATE)/dont_use.txt ;

synth-lane: $(BUILD)/ars_lane/synth.v
synth-top: $(BUILD)/ars_top/synth.v

equiv-lane: $(BUILD)/ars_lane/equiv.log
equiv-top: $(BUILD)/ars_top/equiv.log

sdc-lane: $(BUILD)/ars_lane/sdc_func.log $(BUILD)/ars_lane/sdc_shift.log
sdc-top: $(BUILD)/ars_top/sdc_func.log $(BUILD)/ars_top/sdc_shift.log

model: ; $(MAKE) -C model/murphi

# the test command of the README
ci: ; flow/ci.sh

# ----------------------------------------------------------------------------
# Constraints read on the synthesized netlists
# ----------------------------------------------------------------------------

STA_LEFS           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
STA_LIBS           = $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
ars_lane_VIEW_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
ars_top_VIEW_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/ars_lane/views/ars_lane.lef

# A name in the constraints that matches nothing fails the check; the rest
# of check_setup's findings stay in the log.
define sdc_check
$(BUILD)/$(1)/sdc_$(2).log: $(BUILD)/$(1)/synth.v flow/constraints/$(1).sdc flow/constraints/check.tcl $$($(1)_VIEW_LEFS)
	LEF_FILES="$$(STA_LEFS) $$($(1)_VIEW_LEFS)" \
	LIB_FILES="$$(STA_LIBS) $$($(1)_MACRO_LIBS)" \
	NETLIST=$$< TOP=$(1) SDC=flow/constraints/$(1).sdc ARS_MODE=$(2) \
	PATHS=$(BUILD)/$(1)/sdc_$(2)_paths.txt \
	openroad -no_init -no_splash -threads $$(THREADS) -exit flow/constraints/check.tcl > $$@.tmp 2>&1
	! grep -E "not found|Error|ERROR" $$@.tmp
	mv $$@.tmp $$@
	sed -n '/^check_setup:/,/^Startpoint/p' $$@ | head -20
endef

$(foreach level,ars_lane ars_top,$(foreach mode,func shift,$(eval $(call sdc_check,$(level),$(mode)))))

include tools/tools.mk
-include flow/layout.mk
-include tb/bench.mk
-include flow/release.mk
-include flow/checks.mk
-include flow/eco.mk
-include flow/status.mk
-include flow/grade.mk
-include flow/spare_src.mk
-include flow/spare.mk
-include flow/spare_test.mk
-include flow/spare_check.mk
-include flow/spare_trial.mk
-include flow/fix_src.mk
-include flow/fix_test.mk
-include flow/fix.mk
-include flow/span_src.mk
-include flow/span.mk
-include flow/span_test.mk
-include flow/grade_fix.mk
