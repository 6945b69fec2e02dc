# ============================================================================
# tools.mk : rules and commands of the project's tools
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

THREADS      := 4

SYNTH        := gatesyn
ROUTER       := laypnr
SIMULATOR    := poppy

# Other fragments run a layout script as $(call router_run,SCRIPT,LOG),
# a testbench as $(call simulate,FILELIST,TOP,SEED) and a Verilator build
# as $(call verilate,OPTIONS). $(call simulate_random,FILELIST,TOP,SEED,MODULE)
# starts every register of MODULE from a random value drawn with SEED.
router_run      = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)
simulate        = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)
simulate_random = $(call simulate,$(1),$(2),$(3)) --two-state=random:$(3) --two-state-module $(4)
verilate        = $(SIMULATOR) verilate --build-jobs $(THREADS) $(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.SECONDEXPANSION:

# One level a run. The level's sources, macro views and hardened blocks come
# from the Makefile as LEVEL_RTL, LEVEL_MACRO_LIBS, LEVEL_BLACKBOXES and
# LEVEL_DONT_TOUCH.
$(BUILD)/%/synth.v: tools/synth.tcl flow/constraints/%.sdc $$($$*_RTL) $$($$*_MACRO_LIBS)
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	printf '%s\n' $($*_RTL) > $(@D)/sources.txt
	SYNTH_TOP=$* \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES=$(@D)/sources.txt \
	SYNTH_SDC=flow/constraints/$*.sdc \
	SYNTH_MACRO_LIBS="$($*_MACRO_LIBS)" \
	SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_DONT_TOUCH="$($*_DONT_TOUCH)" \
	LAYER_RC=$(LAYER_RC) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) \
	ARS_MODE=func \
	TMPDIR=/tmp \
	$(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	python3 tools/synth_summary.py $* $(@D) > $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence, synthesized netlist against the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
$(BUILD)/%/equiv.log: $(BUILD)/%/synth.v tools/equiv.sh
	PLATFORM_DIR=$(PLATFORM_DIR) tools/equiv.sh $* $(realpath $(BUILD))/$* "$($*_RTL)" "$($*_MACRO_LIBS)" "$($*_BLACKBOXES)" "$($*_CLOCKS)" $(THREADS) > $@.tmp 2>&1 \
	  || { tail -30 $@.tmp; mv $@.tmp $@.fail; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Equivalence, final netlist against the RTL
# ----------------------------------------------------------------------------

# The routed netlist is checked as the flow left it, so the check never
# starts a layout run. It needs the synthesis stages as hints.
define equiv_final
equiv-$(2)-final:
	@test -f $(BUILD)/$(1)/final.v || { echo "equiv $(1) final: not run, $(BUILD)/$(1)/final.v is missing"; exit 1; }
	@test -d $(BUILD)/$(1)/stages || { echo "equiv $(1) final: not run, $(BUILD)/$(1)/stages is missing"; exit 1; }
	@rm -f $(BUILD)/$(1)/equiv_final.log $(BUILD)/$(1)/equiv_final.log.fail
	@started=$$$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) tools/equiv.sh $(1) $$(realpath $(BUILD))/$(1) "$$($(1)_RTL)" "$$($(1)_MACRO_LIBS)" \
	  "$$($(1)_BLACKBOXES)" "$$($(1)_CLOCKS)" $(THREADS) final.v > $(BUILD)/$(1)/equiv_final.log.tmp 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - started )); \
	grep 'Verdict' $(BUILD)/$(1)/equiv_final.log.tmp || tail -20 $(BUILD)/$(1)/equiv_final.log.tmp; \
	if [ $$$$status -eq 0 ]; then \
	  mv $(BUILD)/$(1)/equiv_final.log.tmp $(BUILD)/$(1)/equiv_final.log; \
	  echo "equiv $(1) final: pass, $$$$seconds s"; \
	else \
	  mv $(BUILD)/$(1)/equiv_final.log.tmp $(BUILD)/$(1)/equiv_final.log.fail; \
	  echo "equiv $(1) final: FAIL, exit $$$$status, $$$$seconds s"; exit 1; \
	fi
endef

$(eval $(call equiv_final,ars_lane,lane))
$(eval $(call equiv_final,ars_top,top))

.PHONY: equiv-lane-final equiv-top-final

# ----------------------------------------------------------------------------
# Equivalence, ECO netlist against the RTL
# ----------------------------------------------------------------------------

# The ECO's final netlist, in the ECO's own folder, with the frozen
# synthesis stages as hints. $(1) level, $(2) short name, $(3) ECO folder.
define equiv_eco
equiv-eco-$(2):
	@test -f $(3)/final.v || { echo "equiv $(1) eco: not run, $(3)/final.v is missing"; exit 1; }
	@test -d $(BUILD)/$(1)/stages || { echo "equiv $(1) eco: not run, $(BUILD)/$(1)/stages is missing"; exit 1; }
	@rm -rf $(3)/stages $(3)/equiv_final.log $(3)/equiv_final.log.fail
	@cp -r $(BUILD)/$(1)/stages $(3)/stages
	@started=$$$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) tools/equiv.sh $(1) $$(realpath $(3)) "$$($(1)_RTL)" "$$($(1)_MACRO_LIBS)" \
	  "$$($(1)_BLACKBOXES)" "$$($(1)_CLOCKS)" $(THREADS) final.v > $(3)/equiv_final.log.tmp 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - started )); \
	grep 'Verdict' $(3)/equiv_final.log.tmp || tail -20 $(3)/equiv_final.log.tmp; \
	if [ $$$$status -eq 0 ]; then \
	  mv $(3)/equiv_final.log.tmp $(3)/equiv_final.log; \
	  echo "equiv $(1) eco: pass, $$$$seconds s"; \
	else \
	  mv $(3)/equiv_final.log.tmp $(3)/equiv_final.log.fail; \
	  echo "equiv $(1) eco: FAIL, exit $$$$status, $$$$seconds s"; exit 1; \
	fi
endef

$(eval $(call equiv_eco,ars_lane,lane,$(BUILD)/ars_lane_eco))
$(eval $(call equiv_eco,ars_top,top,$(BUILD)/ars_top_eco))

# release 1.3's lane, whose spares reach no compared point
$(eval $(call equiv_eco,ars_lane,spare-lane,$(SPARE_LANE_DIR)))

.PHONY: equiv-eco-lane equiv-eco-top

# ----------------------------------------------------------------------------
# Release 1.1: reference synthesis and equivalence of the patched top
# ----------------------------------------------------------------------------

# The patched copy of the RTL is synthesized as the top, against the lane's
# ECO view and with the kit update's bars, so that the ECO can take cells
# from it as they are.
STATUS_REF_DIR = $(STATUS_DIR)/ref
STATUS_LIBS    = $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/ars_lane_eco/views/ars_lane_SS.lib

$(STATUS_REF_DIR)/synth.v: tools/synth.tcl flow/constraints/ars_top.sdc $(STATUS_SRC)/rtl.ok $(STATUS_LIBS) $(KIT_UPDATE)/dont_use.txt
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	printf '%s\n' $(ars_top_status_RTL) > $(@D)/sources.txt
	SYNTH_TOP=ars_top \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES=$(@D)/sources.txt \
	SYNTH_SDC=flow/constraints/ars_top.sdc \
	SYNTH_MACRO_LIBS="$(STATUS_LIBS)" \
	SYNTH_BLACKBOXES="$(ars_top_BLACKBOXES)" \
	SYNTH_DONT_TOUCH="$(ars_top_DONT_TOUCH)" \
	SYNTH_DONT_USE=$(KIT_UPDATE)/dont_use.tcl \
	LAYER_RC=$(LAYER_RC) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) \
	ARS_MODE=func \
	TMPDIR=/tmp \
	$(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	python3 tools/synth_summary.py ars_top $(@D) > $(@D)/summary.txt
	cat $(@D)/summary.txt

# the release's final netlist against the patched RTL, with the reference's
# synthesis stages as hints
equiv-status:
	@test -f $(STATUS_DIR)/final.v || { echo "equiv release 1.1: not run, $(STATUS_DIR)/final.v is missing"; exit 1; }
	@test -d $(STATUS_REF_DIR)/stages || { echo "equiv release 1.1: not run, $(STATUS_REF_DIR)/stages is missing"; exit 1; }
	@rm -rf $(STATUS_DIR)/stages $(STATUS_DIR)/equiv_final.log $(STATUS_DIR)/equiv_final.log.fail
	@cp -r $(STATUS_REF_DIR)/stages $(STATUS_DIR)/stages
	@started=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) tools/equiv.sh ars_top $$(realpath $(STATUS_DIR)) "$(ars_top_status_RTL)" "$(STATUS_LIBS)" \
	  "$(ars_top_BLACKBOXES)" "$(ars_top_CLOCKS)" $(THREADS) final.v > $(STATUS_DIR)/equiv_final.log.tmp 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - started )); \
	grep 'Verdict' $(STATUS_DIR)/equiv_final.log.tmp || tail -20 $(STATUS_DIR)/equiv_final.log.tmp; \
	if [ $$status -eq 0 ]; then \
	  mv $(STATUS_DIR)/equiv_final.log.tmp $(STATUS_DIR)/equiv_final.log; \
	  echo "equiv release 1.1: pass, $$seconds s"; \
	else \
	  mv $(STATUS_DIR)/equiv_final.log.tmp $(STATUS_DIR)/equiv_final.log.fail; \
	  echo "equiv release 1.1: FAIL, exit $$status, $$seconds s"; exit 1; \
	fi

.PHONY: equiv-status

# ----------------------------------------------------------------------------
# Release 1.3: reference synthesis and equivalence of the patched top
# ----------------------------------------------------------------------------

# The patched copy with the revision wrapper, synthesized like release 1.1's
# reference. Synthesis keeps the instantiated tie cells, so the read logic
# takes their outputs as signals, and the RTL's keep holds the unread cell
# of each pair.
SPARE_REF_DIR = $(SPARE_TOP_DIR)/ref
SPARE_LIBS    = $(STATUS_LIBS)

$(SPARE_REF_DIR)/synth.v: tools/synth.tcl flow/constraints/ars_top.sdc $(SPARE_SRC)/rtl.ok $(SPARE_LIBS) $(KIT_UPDATE)/dont_use.txt
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	printf '%s\n' $(ars_top_spare_RTL) > $(@D)/sources.txt
	SYNTH_TOP=ars_top \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES=$(@D)/sources.txt \
	SYNTH_SDC=flow/constraints/ars_top.sdc \
	SYNTH_MACRO_LIBS="$(SPARE_LIBS)" \
	SYNTH_BLACKBOXES="$(ars_top_BLACKBOXES)" \
	SYNTH_DONT_TOUCH="$(ars_top_DONT_TOUCH)" \
	SYNTH_DONT_USE=$(KIT_UPDATE)/dont_use.tcl \
	LAYER_RC=$(LAYER_RC) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) \
	ARS_MODE=func \
	TMPDIR=/tmp \
	$(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	python3 tools/synth_summary.py ars_top $(@D) > $(@D)/summary.txt
	cat $(@D)/summary.txt

# The release's final netlist against the patched RTL, with the reference's
# synthesis stages as hints. The spare cells stay in the copy of the netlist:
# with inputs tied and outputs open they reach no compared point, and the
# checker keeps the spare flip-flops as stores that nothing reads.
equiv-spare:
	@test -f $(SPARE_TOP_DIR)/final.v || { echo "equiv release 1.3: not run, $(SPARE_TOP_DIR)/final.v is missing"; exit 1; }
	@test -d $(SPARE_REF_DIR)/stages || { echo "equiv release 1.3: not run, $(SPARE_REF_DIR)/stages is missing"; exit 1; }
	@rm -rf $(SPARE_TOP_DIR)/stages $(SPARE_TOP_DIR)/equiv_final.log $(SPARE_TOP_DIR)/equiv_final.log.fail
	@cp -r $(SPARE_REF_DIR)/stages $(SPARE_TOP_DIR)/stages
	@started=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) tools/equiv.sh ars_top $$(realpath $(SPARE_TOP_DIR)) "$(ars_top_spare_RTL)" "$(SPARE_LIBS)" \
	  "$(ars_top_BLACKBOXES)" "$(ars_top_CLOCKS)" $(THREADS) final.v > $(SPARE_TOP_DIR)/equiv_final.log.tmp 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - started )); \
	grep 'Verdict' $(SPARE_TOP_DIR)/equiv_final.log.tmp || tail -20 $(SPARE_TOP_DIR)/equiv_final.log.tmp; \
	if [ $$status -eq 0 ]; then \
	  mv $(SPARE_TOP_DIR)/equiv_final.log.tmp $(SPARE_TOP_DIR)/equiv_final.log; \
	  echo "equiv release 1.3: pass, $$seconds s"; \
	else \
	  mv $(SPARE_TOP_DIR)/equiv_final.log.tmp $(SPARE_TOP_DIR)/equiv_final.log.fail; \
	  echo "equiv release 1.3: FAIL, exit $$status, $$seconds s"; exit 1; \
	fi

.PHONY: equiv-spare

# ----------------------------------------------------------------------------
# Release 1.4: reference synthesis and equivalence of the metal fix
# ----------------------------------------------------------------------------

# Both levels' patched copies, synthesized with the update's bars as
# release 1.3's top reference was. The top's lanes are black boxes behind
# release 1.3's lane view, since the fix keeps the lane's ports and timing
# arcs.
FIX_LANE_REF_DIR = $(FIX_LANE_DIR)/ref
FIX_TOP_REF_DIR  = $(FIX_TOP_DIR)/ref
FIX_LANE_LIBS    = $(ars_lane_MACRO_LIBS)
FIX_TOP_LIBS     = $(LIB_DIR)/fakeram_256x64.lib $(SPARE_LANE_DIR)/views/ars_lane_SS.lib

# $(1) level, $(2) reference folder, $(3) name of the source list,
# $(4) macro views, $(5) black boxes, $(6) kept instances, $(7) the
# synthesis's don't-use setting, $(8) the patched copy's marker
define fix_reference
$(2)/synth.v: tools/synth.tcl flow/constraints/$(1).sdc $(8) $(4) $(KIT_UPDATE)/dont_use.txt
	rm -rf $(2)/stages
	mkdir -p $(2)
	printf '%s\n' $$($(3)) > $(2)/sources.txt
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(2) \
	SYNTH_FILES=$(2)/sources.txt \
	SYNTH_SDC=flow/constraints/$(1).sdc \
	SYNTH_MACRO_LIBS="$(4)" \
	SYNTH_BLACKBOXES="$(5)" \
	SYNTH_DONT_TOUCH="$(6)" \
	$(7) \
	LAYER_RC=$(LAYER_RC) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) \
	ARS_MODE=func \
	TMPDIR=/tmp \
	$(SYNTH) --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	python3 tools/synth_summary.py $(1) $(2) > $(2)/summary.txt
	cat $(2)/summary.txt
endef

FIX_BARS = SYNTH_DONT_USE=$(KIT_UPDATE)/dont_use.tcl

$(eval $(call fix_reference,ars_lane,$(FIX_LANE_REF_DIR),ars_lane_fix_RTL,$(FIX_LANE_LIBS),$(ars_lane_BLACKBOXES),$(ars_lane_DONT_TOUCH),$(FIX_BARS),$(FIX_SRC)/rtl.ok))
$(eval $(call fix_reference,ars_top,$(FIX_TOP_REF_DIR),ars_top_fix_RTL,$(FIX_TOP_LIBS),$(ars_top_BLACKBOXES),$(ars_top_DONT_TOUCH),$(FIX_BARS),$(FIX_SRC)/rtl.ok))

# The lane's sign-off compares its final netlist with a synthesis of the
# patched RTL made as the frozen lane's was, on the installed kit. The
# release 1.0 ECO took the lane's multipliers from that synthesis, and one
# with the update's bars builds them otherwise, so that the sign-off's
# proof of 184 interpolator registers ran out of time.
FIX_LANE_SYNTH_DIR = $(FIX_LANE_DIR)/synth

$(eval $(call fix_reference,ars_lane,$(FIX_LANE_SYNTH_DIR),ars_lane_fix_RTL,$(FIX_LANE_LIBS),$(ars_lane_BLACKBOXES),$(ars_lane_DONT_TOUCH),,$(FIX_SRC)/rtl.ok))

# The release's final netlists against the patched RTL, with the
# references' stages as hints. $(1) level, $(2) short name, $(3) folder,
# $(4) name of the source list, $(5) macro views, $(6) variant, $(7)
# release.
define equiv_fix
equiv-$(6)-$(2):
	@test -f $(3)/final.v || { echo "equiv release $(7) $(2): not run, $(3)/final.v is missing"; exit 1; }
	@test -d $(3)/ref/stages || { echo "equiv release $(7) $(2): not run, $(3)/ref/stages is missing"; exit 1; }
	@rm -rf $(3)/stages $(3)/equiv_final.log $(3)/equiv_final.log.fail
	@cp -r $(3)/ref/stages $(3)/stages
	@started=$$$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) tools/equiv.sh $(1) $$$$(realpath $(3)) "$$($(4))" "$(5)" \
	  "$$($(1)_BLACKBOXES)" "$$($(1)_CLOCKS)" $(THREADS) final.v > $(3)/equiv_final.log.tmp 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - started )); \
	grep 'Verdict' $(3)/equiv_final.log.tmp || tail -20 $(3)/equiv_final.log.tmp; \
	if [ $$$$status -eq 0 ]; then \
	  mv $(3)/equiv_final.log.tmp $(3)/equiv_final.log; \
	  echo "equiv release $(7) $(2): pass, $$$$seconds s"; \
	else \
	  mv $(3)/equiv_final.log.tmp $(3)/equiv_final.log.fail; \
	  echo "equiv release $(7) $(2): FAIL, exit $$$$status, $$$$seconds s"; exit 1; \
	fi
endef

$(eval $(call equiv_fix,ars_lane,lane,$(FIX_LANE_DIR),ars_lane_fix_RTL,$(FIX_LANE_LIBS),fix,1.4))
$(eval $(call equiv_fix,ars_top,top,$(FIX_TOP_DIR),ars_top_fix_RTL,$(FIX_TOP_LIBS),fix,1.4))

.PHONY: equiv-fix-lane equiv-fix-top

# ----------------------------------------------------------------------------
# Release 1.5: reference synthesis and equivalence of the metal fix
# ----------------------------------------------------------------------------

# As release 1.4's, on release 1.5's copies and behind release 1.4's lane
# view.
SPAN_LANE_REF_DIR   = $(SPAN_LANE_DIR)/ref
SPAN_TOP_REF_DIR    = $(SPAN_TOP_DIR)/ref
SPAN_LANE_SYNTH_DIR = $(SPAN_LANE_DIR)/synth
SPAN_TOP_LIBS       = $(LIB_DIR)/fakeram_256x64.lib $(FIX_LANE_DIR)/views/ars_lane_SS.lib

$(eval $(call fix_reference,ars_lane,$(SPAN_LANE_REF_DIR),ars_lane_span_RTL,$(FIX_LANE_LIBS),$(ars_lane_BLACKBOXES),$(ars_lane_DONT_TOUCH),$(FIX_BARS),$(SPAN_SRC)/rtl.ok))
$(eval $(call fix_reference,ars_top,$(SPAN_TOP_REF_DIR),ars_top_span_RTL,$(SPAN_TOP_LIBS),$(ars_top_BLACKBOXES),$(ars_top_DONT_TOUCH),$(FIX_BARS),$(SPAN_SRC)/rtl.ok))
$(eval $(call fix_reference,ars_lane,$(SPAN_LANE_SYNTH_DIR),ars_lane_span_RTL,$(FIX_LANE_LIBS),$(ars_lane_BLACKBOXES),$(ars_lane_DONT_TOUCH),,$(SPAN_SRC)/rtl.ok))

$(eval $(call equiv_fix,ars_lane,lane,$(SPAN_LANE_DIR),ars_lane_span_RTL,$(FIX_LANE_LIBS),span,1.5))
$(eval $(call equiv_fix,ars_top,top,$(SPAN_TOP_DIR),ars_top_span_RTL,$(SPAN_TOP_LIBS),span,1.5))

.PHONY: equiv-span-lane equiv-span-top
