# ============================================================================
# span.mk : release 1.5, the bank release of a CFG_ERR lane
# ============================================================================

# Both levels start from release 1.4's routed databases. The lane's mend adds
# new cells, and the top changes only its ID bits, in the metal layers.
# SPAN_LANE_DIR and SPAN_TOP_DIR are set in the Makefile.
SPAN_LANE_START ?= $(FIX_LANE_DIR)/1_fix.odb
SPAN_TOP_START  ?= $(FIX_TOP_DIR)/1_fix.odb
SPAN_INPUTS      = flow/fix/fix_map.py flow/spare/trial.py flow/eco/logic_patch.py
SPAN_SWAP_INPUTS = flow/spare/trial.tcl flow/eco/replace.tcl flow/constraints/ars_$(1).sdc

# ID bits 7:0 of release 1.4 and of release 1.5
SPAN_REVISION_OLD := 0x04
SPAN_REVISION_NEW := 0x05

$(SPAN_LANE_DIR)/start.sha256: ECO_START = $(SPAN_LANE_START)
$(SPAN_LANE_DIR)/start.sha256: $(SPAN_LANE_START)
$(SPAN_TOP_DIR)/start.sha256: ECO_START = $(SPAN_TOP_START)
$(SPAN_TOP_DIR)/start.sha256: $(SPAN_TOP_START)

span_lane_libs = $(call corner_libs,$(1)) $(ars_lane_MACRO_LIBS)
span_top_libs  = $(call corner_libs,$(1)) $(LIB_DIR)/fakeram_256x64.lib $(SPAN_LANE_DIR)/views/ars_lane_$(1).lib
SPAN_LANE_CORNERS = LIB_FILES="$(call span_lane_libs,SS)" $(LANE_CORNERS)
SPAN_TOP_CORNERS  = LIB_FILES="$(call span_top_libs,SS)" TYPICAL_LIB_FILES="$(call span_top_libs,TT)" \
                   FAST_LIB_FILES="$(call span_top_libs,FF)"

.PHONY: span span-lane span-top span-lane-views span-top-views span-lane-report

span: span-lane span-top

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(SPAN_LANE_DIR)/patch.txt: $(SPAN_LANE_REF_DIR)/synth.v $(FIX_LANE_DIR)/final.def $(SPAN_INPUTS)
	mkdir -p $(SPAN_LANE_DIR)/reports
	python3 flow/eco/logic_patch.py --reference $< --def $(FIX_LANE_DIR)/final.def \
	  --lib $(call span_lane_libs,SS) --clock clk --skip-port 'scan_out*' --same-support --flavor L --prefix span_ \
	  --out $@.tmp --except-out $(SPAN_LANE_DIR)/patch_except.txt > $(SPAN_LANE_DIR)/reports/patch.log \
	  || { tail -20 $(SPAN_LANE_DIR)/reports/patch.log; exit 1; }
	mv $@.tmp $@
	grep -E '^logic patch:' $(SPAN_LANE_DIR)/reports/patch.log

# The new cells take free sites beside the cells that they connect to,
# with every cell of release 1.4 locked, and only the touched nets are
# routed again. The patch adds no register, so the scan chains stay those of
# the frozen lane.
$(SPAN_LANE_DIR)/1_span.odb: $(SPAN_LANE_DIR)/patch.txt $(SPAN_LANE_DIR)/start.sha256 flow/eco/status.tcl $(ECO_INPUTS) \
                             $(LANE_TIMING) flow/scan/trace.tcl
	@$(call need_input,span lane,$(LANE_DIR)/scan_chains.txt)
	mkdir -p $(SPAN_LANE_DIR)/logs $(SPAN_LANE_DIR)/reports
	@$(call eco_run,ars_lane,lane,flow/eco/status.tcl,1_span,$(SPAN_LANE_DIR),IN_DB=$(SPAN_LANE_START) OUT_DB=$@ \
	  ECO_LABEL=span ECO_TAPS=1 PATCH=$(SPAN_LANE_DIR)/patch.txt CHAIN_IN=$(LANE_DIR)/scan_chains.txt \
	  CHAIN_OUT=$(SPAN_LANE_DIR)/scan_chains.txt $(SPAN_LANE_CORNERS) ECO_HOOKS=$(ECO_HOOKS) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) KIT_UPDATE=$(KIT_UPDATE) DRC_REPORT=$(SPAN_LANE_DIR)/reports/route_drc.rpt)
	cp $(SPAN_LANE_DIR)/logs/1_span.log $(SPAN_LANE_DIR)/reports/span.log
	grep -E '^span (before|routed|removed|taps|nets)|^span:' $(SPAN_LANE_DIR)/reports/span.log

$(SPAN_LANE_DIR)/patch_except.txt: $(SPAN_LANE_DIR)/patch.txt ;

# fill, final database, DEF and netlist, by the lane's own final stage
$(SPAN_LANE_DIR)/10_final.odb: $(SPAN_LANE_DIR)/1_span.odb flow/lane/final.tcl flow/lane/settings.tcl
	@$(call eco_run,ars_lane,lane,flow/lane/final.tcl,10_final,$(SPAN_LANE_DIR),IN_DB=$< OUT_DB=$@ \
	  OUT_DEF=$(SPAN_LANE_DIR)/final.def OUT_NETLIST=$(SPAN_LANE_DIR)/final.v)

$(SPAN_LANE_DIR)/final.def $(SPAN_LANE_DIR)/final.v: $(SPAN_LANE_DIR)/10_final.odb ;

# the cells that the mend adds, taps included, for the picture
$(SPAN_LANE_DIR)/added.txt: $(SPAN_LANE_DIR)/final.def
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 ~ /^span_/ { print $$2 }' $< > $@

$(SPAN_LANE_DIR)/final.gds: $(SPAN_LANE_DIR)/final.def flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_lane --lef $(ars_lane_LEFS) --gds $(LANE_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(SPAN_LANE_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(SPAN_LANE_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(SPAN_LANE_DIR)/logs/stream_gds.log

$(SPAN_LANE_DIR)/views/ars_lane.lef: $(SPAN_LANE_DIR)/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/abstract.tcl,abstract,$(SPAN_LANE_DIR),IN_DB=$< OUT_LEF=$@)

$(SPAN_LANE_DIR)/views/ars_lane_%.lib: $(SPAN_LANE_DIR)/10_final.odb flow/lane/views.tcl flow/constraints/ars_lane.sdc $(LANE_HOOKS)
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/lane/views.tcl,views_$*,$(SPAN_LANE_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call span_lane_libs,$*)" LANE_HOOKS=$(LANE_HOOKS))

$(SPAN_LANE_DIR)/reports/route_%.log: $(SPAN_LANE_DIR)/10_final.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_route_$*,$(SPAN_LANE_DIR),IN_DB=$< CORNER=$* \
	  LIB_FILES="$(call span_lane_libs,$*)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(SPAN_LANE_DIR)/logs/report_route_$*.log $@
	grep -E '^final:' $@

$(SPAN_LANE_DIR)/reports/shift_SS.log: $(SPAN_LANE_DIR)/10_final.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_shift_SS,$(SPAN_LANE_DIR),IN_DB=$< CORNER=SS \
	  ARS_MODE=shift LIB_FILES="$(call span_lane_libs,SS)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(SPAN_LANE_DIR)/logs/report_shift_SS.log $@
	grep -E '^final:' $@ | sed 's/^final:/shift:/'

$(SPAN_LANE_DIR)/reports/compare.txt: $(SPAN_LANE_DIR)/final.def flow/eco/compare.py
	@$(call need_input,span compare,$(FIX_LANE_DIR)/final.def)
	python3 flow/eco/compare.py --start $(FIX_LANE_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

span-lane: $(SPAN_LANE_DIR)/final.def $(SPAN_LANE_DIR)/final.gds span-lane-views span-lane-report $(SPAN_LANE_DIR)/reports/compare.txt
span-lane-views: $(SPAN_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(SPAN_LANE_DIR)/views/ars_lane_$(corner).lib)
span-lane-report: $(foreach corner,SS TT FF,$(SPAN_LANE_DIR)/reports/route_$(corner).log) $(SPAN_LANE_DIR)/reports/shift_SS.log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The revision bits change ties first, in a copy of the DEF, so that the
# logic patch sees the new ID as it stands in the reference and rebuilds no
# read logic for it.
$(SPAN_TOP_DIR)/flip.txt: $(FIX_TOP_DIR)/final.def flow/fix/fix_map.py
	mkdir -p $(SPAN_TOP_DIR)/reports
	python3 flow/fix/fix_map.py flip --def $< --old $(SPAN_REVISION_OLD) --new $(SPAN_REVISION_NEW) \
	  --out-def $(SPAN_TOP_DIR)/flipped.def --out $@.tmp > $(SPAN_TOP_DIR)/reports/flip.log \
	  || { tail -20 $(SPAN_TOP_DIR)/reports/flip.log; exit 1; }
	mv $@.tmp $@
	cat $(SPAN_TOP_DIR)/reports/flip.log

$(SPAN_TOP_DIR)/flipped.def: $(SPAN_TOP_DIR)/flip.txt ;

$(SPAN_TOP_DIR)/patch.txt: $(SPAN_TOP_REF_DIR)/synth.v $(SPAN_TOP_DIR)/flipped.def $(SPAN_INPUTS)
	python3 flow/eco/logic_patch.py --reference $< --def $(SPAN_TOP_DIR)/flipped.def \
	  --lib $(call corner_libs,SS) $(SPAN_TOP_LIBS) --clock clk --clock hclk --skip-port 'scan_out*' \
	  --free-cell $(SPARE_REVISION) --same-support --prefix span_ \
	  --out $@.tmp --except-out $(SPAN_TOP_DIR)/patch_except.txt > $(SPAN_TOP_DIR)/reports/patch.log \
	  || { tail -20 $(SPAN_TOP_DIR)/reports/patch.log; exit 1; }
	mv $@.tmp $@
	grep -E '^logic patch:' $(SPAN_TOP_DIR)/reports/patch.log

$(SPAN_TOP_DIR)/arrivals.txt: $(SPAN_TOP_DIR)/start.sha256 flow/spare/trial.tcl $(FIX_TOP_VIEWS)
	mkdir -p $(SPAN_TOP_DIR)/logs $(SPAN_TOP_DIR)/reports
	@$(call eco_run,ars_top,top,flow/spare/trial.tcl,arrivals,$(SPAN_TOP_DIR),IN_DB=$(SPAN_TOP_START) \
	  TRIAL_STEP=arrivals SWAP_LABEL=span ARRIVALS=$@.tmp $(FIX_TOP_CORNERS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=/dev/null)
	mv $@.tmp $@

$(SPAN_TOP_DIR)/swap.txt: $(SPAN_TOP_DIR)/patch.txt $(SPAN_TOP_DIR)/flip.txt $(SPAN_TOP_DIR)/arrivals.txt $(SPAN_INPUTS)
	python3 flow/fix/fix_map.py map --def $(FIX_TOP_DIR)/final.def --patch $< --patch-prefix span_ --prefix span_ \
	  --spares $(SPARE_TOP_DIR)/spares.txt --lib $(call corner_libs,SS) $(SPAN_TOP_LIBS) \
	  --arrivals $(SPAN_TOP_DIR)/arrivals.txt \
	  --out $@.map --used $(SPAN_TOP_DIR)/used.txt > $(SPAN_TOP_DIR)/reports/map.log \
	  || { tail -20 $(SPAN_TOP_DIR)/reports/map.log; exit 1; }
	cat $(SPAN_TOP_DIR)/flip.txt $@.map > $@.tmp
	mv $@.tmp $@
	grep -E '^fix map:' $(SPAN_TOP_DIR)/reports/map.log

$(SPAN_TOP_DIR)/used.txt: $(SPAN_TOP_DIR)/swap.txt ;

# The top keeps the lane abstract in its database, so release 1.5's lane
# must have the frozen one.
$(SPAN_TOP_DIR)/1_span.odb: $(SPAN_TOP_DIR)/swap.txt $(call SPAN_SWAP_INPUTS,top) flow/top/settings.tcl \
                          $(SPAN_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(SPAN_LANE_DIR)/views/ars_lane_$(corner).lib)
	@$(call need_input,span top,$(LANE_LEF))
	cmp $(LANE_LEF) $(SPAN_LANE_DIR)/views/ars_lane.lef \
	  || { echo "span top: the lane's abstract of release 1.5 differs from the frozen one"; exit 1; }
	@$(call eco_run,ars_top,top,flow/spare/trial.tcl,1_span,$(SPAN_TOP_DIR),IN_DB=$(SPAN_TOP_START) OUT_DB=$@ \
	  TRIAL_STEP=swap SWAP_LABEL=span SWAP=$< OUT_DEF=$(SPAN_TOP_DIR)/final.def OUT_NETLIST=$(SPAN_TOP_DIR)/final.v \
	  $(SPAN_TOP_CORNERS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=$(SPAN_TOP_DIR)/reports/route_drc.rpt)
	cp $(SPAN_TOP_DIR)/logs/1_span.log $(SPAN_TOP_DIR)/reports/route.log
	grep -E '^span|^routed' $(SPAN_TOP_DIR)/reports/route.log

$(SPAN_TOP_DIR)/final.def $(SPAN_TOP_DIR)/final.v: $(SPAN_TOP_DIR)/1_span.odb ;

SPAN_TOP_GDS_CELLS = $(LANE_GDS_CELLS) $(SPAN_LANE_DIR)/final.gds

$(SPAN_TOP_DIR)/final.gds: $(SPAN_TOP_DIR)/final.def $(SPAN_TOP_GDS_CELLS) flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_top --lef $(ars_top_LEFS) --gds $(SPAN_TOP_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(SPAN_TOP_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(SPAN_TOP_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(SPAN_TOP_DIR)/logs/stream_gds.log

$(SPAN_TOP_DIR)/views/ars_top.lef: $(SPAN_TOP_DIR)/1_span.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/abstract.tcl,abstract,$(SPAN_TOP_DIR),IN_DB=$< OUT_LEF=$@)

$(SPAN_TOP_DIR)/views/ars_top_%.lib: $(SPAN_TOP_DIR)/1_span.odb $(SPAN_LANE_DIR)/views/ars_lane_%.lib flow/top/views.tcl flow/top/settings.tcl flow/constraints/ars_top.sdc
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/top/views.tcl,views_$*,$(SPAN_TOP_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call span_top_libs,$*)" LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(SPAN_TOP_DIR)/reports/compare.txt: $(SPAN_TOP_DIR)/final.def flow/eco/compare.py
	@$(call need_input,span compare,$(FIX_TOP_DIR)/final.def)
	python3 flow/eco/compare.py --start $(FIX_TOP_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

span-top: $(SPAN_TOP_DIR)/final.def $(SPAN_TOP_DIR)/final.gds span-top-views $(SPAN_TOP_DIR)/reports/compare.txt
span-top-views: $(SPAN_TOP_DIR)/views/ars_top.lef $(foreach corner,SS TT FF,$(SPAN_TOP_DIR)/views/ars_top_$(corner).lib)

# ----------------------------------------------------------------------------
# Removed cells
# ----------------------------------------------------------------------------

# The lane's sign-off file names the cells that the change removes, and must
# name exactly those of the patch.
check-span-except-lane: $(SPAN_LANE_DIR)/patch_except.txt
	@python3 -c 'import sys, tomllib; listed = tomllib.load(open(sys.argv[2], "rb"))["frozen"].get("except", []); \
	  made = open(sys.argv[1]).read().split(); \
	  print("span except: the sign-off file lists %d names, the patch %d, %s" % (len(listed), len(made), "the same" if listed == made else "they DIFFER")); \
	  sys.exit(listed != made)' $< signoff/ars_lane.span.toml

.PHONY: check-span-except-lane

# ----------------------------------------------------------------------------
# Checks of release 1.5
# ----------------------------------------------------------------------------

# The project's checks run again on release 1.5's files, with their reports
# under build/checks-span. The reset and latency runs read the patched RTL
# and bench, and the flip test expects the new ID.
SPAN_CHECKS_DIR := $(BUILD)/checks-span
SPAN_BENCH_SOURCES = $(patsubst rtl/%,$(SPAN_SRC)/rtl/%,$(patsubst tb/%,$(SPAN_SRC)/tb/%,$(BENCH_SOURCES))) \
                    $(SPAN_SRC)/rtl/top/ars_revision.sv $(SPARE_MODELS)
SPAN_RESET_SOURCES = $(SPAN_SRC)/rtl/top/ars_revision.sv $(SPARE_MODELS) \
                    $(patsubst rtl/%,$(SPAN_SRC)/rtl/%,$(patsubst tb/%,$(SPAN_SRC)/tb/%,$(ars_top_RESET_SOURCES)))
SPAN_CHECK_VARS = CHECKS_DIR=$(SPAN_CHECKS_DIR) ECO_CHECKS_DIR=$(SPAN_CHECKS_DIR) \
                 ECO_BANNED_DEF_ars_lane=$(SPAN_LANE_DIR)/final.def ECO_BANNED_DEF_ars_top=$(SPAN_TOP_DIR)/final.def \
                 SLVT_DEF_ars_lane=$(SPAN_LANE_DIR)/final.def SLVT_DEF_ars_top=$(SPAN_TOP_DIR)/final.def \
                 SCAN_DB_ars_lane=$(SPAN_LANE_DIR)/10_final.odb SCAN_DB_ars_top=$(SPAN_TOP_DIR)/1_span.odb \
                 SCAN_CHAINS_ars_top=$(STATUS_DIR)/scan_chains.txt \
                 FLAT_DIR=$(BUILD)/flat-span FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
                 FLAT_DB_ars_lane=$(SPAN_LANE_DIR)/10_final.odb FLAT_DB_ars_top=$(SPAN_TOP_DIR)/1_span.odb \
                 FLAT_NETLIST_ars_lane=$(SPAN_LANE_DIR)/final.v FLAT_NETLIST_ars_top=$(SPAN_TOP_DIR)/final.v \
                 GATE_DB_ars_lane=$(SPAN_LANE_DIR)/10_final.odb GATE_DRC_ars_lane=$(SPAN_LANE_DIR)/reports/route_drc.rpt \
                 GATE_TIMING_ars_lane="$(foreach corner,SS TT FF,$(SPAN_LANE_DIR)/reports/route_$(corner).log)" \
                 GATE_DIR_ars_lane=$(SPAN_CHECKS_DIR)/ars_lane/gate \
                 GATE_DB_ars_top=$(SPAN_TOP_DIR)/1_span.odb GATE_TIMING_ars_top=$(SPAN_TOP_DIR)/reports/route.log \
                 GATE_DRC_ars_top=$(SPAN_TOP_DIR)/reports/route_drc.rpt GATE_DIR_ars_top=$(SPAN_CHECKS_DIR)/ars_top/gate

SPAN_CHECKS := lane top flat reset latency gate flip equiv except units release bench-old

.PHONY: checks-span $(foreach name,$(SPAN_CHECKS),check-span-$(name))

check-span-lane:
	@$(MAKE) -s --no-print-directory $(SPAN_CHECK_VARS) check-eco-banned-ars_lane check-slvt-ars_lane check-scan-ars_lane

check-span-top:
	@$(MAKE) -s --no-print-directory $(SPAN_CHECK_VARS) check-eco-banned-ars_top check-slvt-ars_top check-scan-ars_top

check-span-flat:
	@$(MAKE) -s --no-print-directory $(SPAN_CHECK_VARS) check-flat

check-span-reset: span-src
	@$(MAKE) -s --no-print-directory $(SPAN_CHECK_VARS) ars_top_RESET_SOURCES="$(SPAN_RESET_SOURCES)" check-reset-ars_top

check-span-latency: span-src
	@$(MAKE) -s --no-print-directory $(SPAN_CHECK_VARS) BENCH_SOURCES="$(SPAN_BENCH_SOURCES)" check-latency

check-span-gate:
	@$(MAKE) -s --no-print-directory $(SPAN_CHECK_VARS) gate-lane gate-top

check-span-flip:
	@$(MAKE) -s --no-print-directory SPARE_ID=0x41525305 SPARE_FLIP_NETLIST=$(SPAN_TOP_DIR)/final.v \
	  SPARE_FLIP_LANE=$(SPAN_LANE_DIR)/final.v SPARE_FLIP_DIR=$(SPAN_CHECKS_DIR)/flip spare-flip

check-span-equiv:
	@$(MAKE) -s --no-print-directory equiv-span-lane equiv-span-top

check-span-except:
	@$(MAKE) -s --no-print-directory check-span-except-lane

# release 1.4's fault tests, which release 1.5 must still pass
check-span-units: span-src
	@tests/units/fix/run.sh $(SPAN_SRC)

# the failing sets' release bound and readiness, on release 1.5 and 1.6 and
# on releases 1.4 and 1.2, where the bench must fail
check-span-release:
	@$(MAKE) -s --no-print-directory span-units span-units-old

check-span-bench-old:
	@$(MAKE) -s --no-print-directory span-bench-old

checks-span:
	@failed=""; \
	for name in $(SPAN_CHECKS); do \
	  $(MAKE) -s --no-print-directory check-span-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-span: FAIL:$$failed"; exit 1; fi; \
	echo "checks-span: pass"

# ----------------------------------------------------------------------------
# Picture of release 1.5
# ----------------------------------------------------------------------------

# the lane with the cells that the mend adds in orange, and the spares
doc/img/ars_lane_span_placed.png: $(SPAN_LANE_DIR)/final.def $(SPAN_LANE_DIR)/added.txt flow/spare/spare_map.py
	python3 flow/spare/spare_map.py --def $< --lef $(ars_lane_LEFS) --blocks ctrl --used $(SPAN_LANE_DIR)/added.txt \
	  --used-label "cells added" --out $@
	$(call picture_shrink,$@)
