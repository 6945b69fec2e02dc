# ============================================================================
# fix.mk : release 1.4, RTL mends by spare cells in metal
# ============================================================================

# Both levels start from release 1.3's routed databases. The logic patch
# against each level's patched reference is mapped onto release 1.3's free
# spares, and the change is made in the metal layers alone: every cell, fill
# included, keeps its place. FIX_LANE_DIR and FIX_TOP_DIR are set in the
# Makefile.
FIX_LANE_START ?= $(SPARE_LANE_DIR)/10_final.odb
FIX_TOP_START  ?= $(SPARE_TOP_DIR)/10_final.odb
FIX_INPUTS      = flow/fix/fix_map.py flow/spare/trial.py flow/eco/logic_patch.py
FIX_SWAP_INPUTS = flow/spare/trial.tcl flow/eco/replace.tcl flow/constraints/ars_$(1).sdc

# ID bits 7:0 of release 1.3 and of release 1.4
FIX_REVISION_OLD := 0x03
FIX_REVISION_NEW := 0x04

$(FIX_LANE_DIR)/start.sha256: ECO_START = $(FIX_LANE_START)
$(FIX_LANE_DIR)/start.sha256: $(FIX_LANE_START)
$(FIX_TOP_DIR)/start.sha256: ECO_START = $(FIX_TOP_START)
$(FIX_TOP_DIR)/start.sha256: $(FIX_TOP_START)

fix_lane_libs = $(call corner_libs,$(1)) $(ars_lane_MACRO_LIBS)
fix_top_libs  = $(call corner_libs,$(1)) $(LIB_DIR)/fakeram_256x64.lib $(FIX_LANE_DIR)/views/ars_lane_$(1).lib
FIX_LANE_CORNERS = LIB_FILES="$(call fix_lane_libs,SS)" $(LANE_CORNERS)
FIX_TOP_CORNERS  = LIB_FILES="$(call fix_top_libs,SS)" TYPICAL_LIB_FILES="$(call fix_top_libs,TT)" \
                   FAST_LIB_FILES="$(call fix_top_libs,FF)"
FIX_TOP_VIEWS    = $(FIX_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(FIX_LANE_DIR)/views/ars_lane_$(corner).lib)

.PHONY: fix fix-lane fix-top fix-lane-views fix-top-views fix-lane-report check-fix-map-bad

fix: fix-lane fix-top

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(FIX_LANE_DIR)/patch.txt: $(FIX_LANE_REF_DIR)/synth.v $(SPARE_LANE_DIR)/final.def $(FIX_INPUTS)
	mkdir -p $(FIX_LANE_DIR)/reports
	python3 flow/eco/logic_patch.py --reference $< --def $(SPARE_LANE_DIR)/final.def \
	  --lib $(call fix_lane_libs,SS) --clock clk --skip-port 'scan_out*' --same-support --prefix fix_ \
	  --out $@.tmp --except-out $(FIX_LANE_DIR)/patch_except.txt > $(FIX_LANE_DIR)/reports/patch.log \
	  || { tail -20 $(FIX_LANE_DIR)/reports/patch.log; exit 1; }
	mv $@.tmp $@
	grep -E '^logic patch:' $(FIX_LANE_DIR)/reports/patch.log

# latest arrival of every net at SS, for the mapper
$(FIX_LANE_DIR)/arrivals.txt: $(FIX_LANE_DIR)/start.sha256 flow/spare/trial.tcl
	mkdir -p $(FIX_LANE_DIR)/logs $(FIX_LANE_DIR)/reports
	@$(call eco_run,ars_lane,lane,flow/spare/trial.tcl,arrivals,$(FIX_LANE_DIR),IN_DB=$(FIX_LANE_START) \
	  TRIAL_STEP=arrivals SWAP_LABEL=fix ARRIVALS=$@.tmp $(FIX_LANE_CORNERS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=/dev/null)
	mv $@.tmp $@

$(FIX_LANE_DIR)/swap.txt: $(FIX_LANE_DIR)/patch.txt $(FIX_LANE_DIR)/arrivals.txt $(FIX_INPUTS)
	python3 flow/fix/fix_map.py map --def $(SPARE_LANE_DIR)/final.def --patch $< \
	  --spares $(SPARE_LANE_DIR)/spares.txt --lib $(call fix_lane_libs,SS) --arrivals $(FIX_LANE_DIR)/arrivals.txt \
	  --out $@.tmp --used $(FIX_LANE_DIR)/used.txt > $(FIX_LANE_DIR)/reports/map.log \
	  || { tail -20 $(FIX_LANE_DIR)/reports/map.log; exit 1; }
	mv $@.tmp $@
	grep -E '^fix map:' $(FIX_LANE_DIR)/reports/map.log

$(FIX_LANE_DIR)/used.txt: $(FIX_LANE_DIR)/swap.txt ;

# swap by connections alone, routing of the touched nets
$(FIX_LANE_DIR)/1_fix.odb: $(FIX_LANE_DIR)/swap.txt $(call FIX_SWAP_INPUTS,lane) $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/spare/trial.tcl,1_fix,$(FIX_LANE_DIR),IN_DB=$(FIX_LANE_START) OUT_DB=$@ \
	  TRIAL_STEP=swap SWAP_LABEL=fix SWAP=$< OUT_DEF=$(FIX_LANE_DIR)/final.def OUT_NETLIST=$(FIX_LANE_DIR)/final.v \
	  $(FIX_LANE_CORNERS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=$(FIX_LANE_DIR)/reports/route_drc.rpt)
	cp $(FIX_LANE_DIR)/logs/1_fix.log $(FIX_LANE_DIR)/reports/route.log
	grep -E '^fix|^routed' $(FIX_LANE_DIR)/reports/route.log

$(FIX_LANE_DIR)/final.def $(FIX_LANE_DIR)/final.v: $(FIX_LANE_DIR)/1_fix.odb ;

$(FIX_LANE_DIR)/final.gds: $(FIX_LANE_DIR)/final.def flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_lane --lef $(ars_lane_LEFS) --gds $(LANE_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(FIX_LANE_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(FIX_LANE_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(FIX_LANE_DIR)/logs/stream_gds.log

$(FIX_LANE_DIR)/views/ars_lane.lef: $(FIX_LANE_DIR)/1_fix.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/abstract.tcl,abstract,$(FIX_LANE_DIR),IN_DB=$< OUT_LEF=$@)

$(FIX_LANE_DIR)/views/ars_lane_%.lib: $(FIX_LANE_DIR)/1_fix.odb flow/lane/views.tcl flow/constraints/ars_lane.sdc $(LANE_HOOKS)
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/lane/views.tcl,views_$*,$(FIX_LANE_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call fix_lane_libs,$*)" LANE_HOOKS=$(LANE_HOOKS))

$(FIX_LANE_DIR)/reports/route_%.log: $(FIX_LANE_DIR)/1_fix.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_route_$*,$(FIX_LANE_DIR),IN_DB=$< CORNER=$* \
	  LIB_FILES="$(call fix_lane_libs,$*)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(FIX_LANE_DIR)/logs/report_route_$*.log $@
	grep -E '^final:' $@

$(FIX_LANE_DIR)/reports/shift_SS.log: $(FIX_LANE_DIR)/1_fix.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_shift_SS,$(FIX_LANE_DIR),IN_DB=$< CORNER=SS \
	  ARS_MODE=shift LIB_FILES="$(call fix_lane_libs,SS)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(FIX_LANE_DIR)/logs/report_shift_SS.log $@
	grep -E '^final:' $@ | sed 's/^final:/shift:/'

$(FIX_LANE_DIR)/reports/compare.txt: $(FIX_LANE_DIR)/final.def flow/eco/compare.py
	@$(call need_input,fix compare,$(SPARE_LANE_DIR)/final.def)
	python3 flow/eco/compare.py --start $(SPARE_LANE_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

fix-lane: $(FIX_LANE_DIR)/final.def $(FIX_LANE_DIR)/final.gds fix-lane-views fix-lane-report $(FIX_LANE_DIR)/reports/compare.txt
fix-lane-views: $(FIX_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(FIX_LANE_DIR)/views/ars_lane_$(corner).lib)
fix-lane-report: $(foreach corner,SS TT FF,$(FIX_LANE_DIR)/reports/route_$(corner).log) $(FIX_LANE_DIR)/reports/shift_SS.log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The revision bits change ties first, in a copy of the DEF, so that the
# logic patch sees the new ID as it stands in the reference and rebuilds no
# read logic for it.
$(FIX_TOP_DIR)/flip.txt: $(SPARE_TOP_DIR)/final.def flow/fix/fix_map.py
	mkdir -p $(FIX_TOP_DIR)/reports
	python3 flow/fix/fix_map.py flip --def $< --old $(FIX_REVISION_OLD) --new $(FIX_REVISION_NEW) \
	  --out-def $(FIX_TOP_DIR)/flipped.def --out $@.tmp > $(FIX_TOP_DIR)/reports/flip.log \
	  || { tail -20 $(FIX_TOP_DIR)/reports/flip.log; exit 1; }
	mv $@.tmp $@
	cat $(FIX_TOP_DIR)/reports/flip.log

$(FIX_TOP_DIR)/flipped.def: $(FIX_TOP_DIR)/flip.txt ;

$(FIX_TOP_DIR)/patch.txt: $(FIX_TOP_REF_DIR)/synth.v $(FIX_TOP_DIR)/flipped.def $(FIX_INPUTS)
	python3 flow/eco/logic_patch.py --reference $< --def $(FIX_TOP_DIR)/flipped.def \
	  --lib $(call corner_libs,SS) $(FIX_TOP_LIBS) --clock clk --clock hclk --skip-port 'scan_out*' \
	  --free-cell $(SPARE_REVISION) --same-support --prefix fix_ \
	  --out $@.tmp --except-out $(FIX_TOP_DIR)/patch_except.txt > $(FIX_TOP_DIR)/reports/patch.log \
	  || { tail -20 $(FIX_TOP_DIR)/reports/patch.log; exit 1; }
	mv $@.tmp $@
	grep -E '^logic patch:' $(FIX_TOP_DIR)/reports/patch.log

$(FIX_TOP_DIR)/arrivals.txt: $(FIX_TOP_DIR)/start.sha256 flow/spare/trial.tcl $(SPARE_TOP_VIEWS)
	mkdir -p $(FIX_TOP_DIR)/logs $(FIX_TOP_DIR)/reports
	@$(call eco_run,ars_top,top,flow/spare/trial.tcl,arrivals,$(FIX_TOP_DIR),IN_DB=$(FIX_TOP_START) \
	  TRIAL_STEP=arrivals SWAP_LABEL=fix ARRIVALS=$@.tmp $(SPARE_TOP_LIBS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=/dev/null)
	mv $@.tmp $@

$(FIX_TOP_DIR)/swap.txt: $(FIX_TOP_DIR)/patch.txt $(FIX_TOP_DIR)/flip.txt $(FIX_TOP_DIR)/arrivals.txt $(FIX_INPUTS)
	python3 flow/fix/fix_map.py map --def $(SPARE_TOP_DIR)/final.def --patch $< \
	  --spares $(SPARE_TOP_DIR)/spares.txt --lib $(call corner_libs,SS) $(FIX_TOP_LIBS) \
	  --arrivals $(FIX_TOP_DIR)/arrivals.txt \
	  --out $@.map --used $(FIX_TOP_DIR)/used.txt > $(FIX_TOP_DIR)/reports/map.log \
	  || { tail -20 $(FIX_TOP_DIR)/reports/map.log; exit 1; }
	cat $(FIX_TOP_DIR)/flip.txt $@.map > $@.tmp
	mv $@.tmp $@
	grep -E '^fix map:' $(FIX_TOP_DIR)/reports/map.log

$(FIX_TOP_DIR)/used.txt: $(FIX_TOP_DIR)/swap.txt ;

# The top keeps the lane abstract in its database, so release 1.4's lane
# must have the frozen one.
$(FIX_TOP_DIR)/1_fix.odb: $(FIX_TOP_DIR)/swap.txt $(call FIX_SWAP_INPUTS,top) flow/top/settings.tcl \
                          $(FIX_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(FIX_LANE_DIR)/views/ars_lane_$(corner).lib)
	@$(call need_input,fix top,$(LANE_LEF))
	cmp $(LANE_LEF) $(FIX_LANE_DIR)/views/ars_lane.lef \
	  || { echo "fix top: the lane's abstract of release 1.4 differs from the frozen one"; exit 1; }
	@$(call eco_run,ars_top,top,flow/spare/trial.tcl,1_fix,$(FIX_TOP_DIR),IN_DB=$(FIX_TOP_START) OUT_DB=$@ \
	  TRIAL_STEP=swap SWAP_LABEL=fix SWAP=$< OUT_DEF=$(FIX_TOP_DIR)/final.def OUT_NETLIST=$(FIX_TOP_DIR)/final.v \
	  $(FIX_TOP_CORNERS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=$(FIX_TOP_DIR)/reports/route_drc.rpt)
	cp $(FIX_TOP_DIR)/logs/1_fix.log $(FIX_TOP_DIR)/reports/route.log
	grep -E '^fix|^routed' $(FIX_TOP_DIR)/reports/route.log

$(FIX_TOP_DIR)/final.def $(FIX_TOP_DIR)/final.v: $(FIX_TOP_DIR)/1_fix.odb ;

FIX_TOP_GDS_CELLS = $(LANE_GDS_CELLS) $(FIX_LANE_DIR)/final.gds

$(FIX_TOP_DIR)/final.gds: $(FIX_TOP_DIR)/final.def $(FIX_TOP_GDS_CELLS) flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_top --lef $(ars_top_LEFS) --gds $(FIX_TOP_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(FIX_TOP_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(FIX_TOP_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(FIX_TOP_DIR)/logs/stream_gds.log

$(FIX_TOP_DIR)/views/ars_top.lef: $(FIX_TOP_DIR)/1_fix.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/abstract.tcl,abstract,$(FIX_TOP_DIR),IN_DB=$< OUT_LEF=$@)

$(FIX_TOP_DIR)/views/ars_top_%.lib: $(FIX_TOP_DIR)/1_fix.odb $(FIX_LANE_DIR)/views/ars_lane_%.lib flow/top/views.tcl flow/top/settings.tcl flow/constraints/ars_top.sdc
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/top/views.tcl,views_$*,$(FIX_TOP_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call fix_top_libs,$*)" LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(FIX_TOP_DIR)/reports/compare.txt: $(FIX_TOP_DIR)/final.def flow/eco/compare.py
	@$(call need_input,fix compare,$(SPARE_TOP_DIR)/final.def)
	python3 flow/eco/compare.py --start $(SPARE_TOP_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

fix-top: $(FIX_TOP_DIR)/final.def $(FIX_TOP_DIR)/final.gds fix-top-views $(FIX_TOP_DIR)/reports/compare.txt
fix-top-views: $(FIX_TOP_DIR)/views/ars_top.lef $(foreach corner,SS TT FF,$(FIX_TOP_DIR)/views/ars_top_$(corner).lib)

# ----------------------------------------------------------------------------
# Mapper check
# ----------------------------------------------------------------------------

# A mapped gate given another function must fail the mapper's own random
# comparison.
check-fix-map-bad: $(FIX_LANE_DIR)/patch.txt $(FIX_LANE_DIR)/arrivals.txt
	@mkdir -p $(FIX_LANE_DIR)/bad
	@python3 flow/fix/fix_map.py map --def $(SPARE_LANE_DIR)/final.def --patch $(FIX_LANE_DIR)/patch.txt \
	  --spares $(SPARE_LANE_DIR)/spares.txt --lib $(call fix_lane_libs,SS) --arrivals $(FIX_LANE_DIR)/arrivals.txt \
	  --damage --out $(FIX_LANE_DIR)/bad/swap.txt --used $(FIX_LANE_DIR)/bad/used.txt > $(FIX_LANE_DIR)/bad/map.log; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'differ from the patch' $(FIX_LANE_DIR)/bad/map.log; then \
	    grep -E 'damaged|differ from' $(FIX_LANE_DIR)/bad/map.log; echo "fix map bad: fails as it must"; \
	  else \
	    tail -5 $(FIX_LANE_DIR)/bad/map.log; echo "fix map bad: FAIL, the damaged gate was not caught (exit $$status)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Checks of release 1.4
# ----------------------------------------------------------------------------

# The project's checks run again on release 1.4's files, with their reports
# under build/checks-fix. The reset and latency runs read the patched RTL
# and bench, and the flip test expects the new ID.
FIX_CHECKS_DIR := $(BUILD)/checks-fix
FIX_BENCH_SOURCES = $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(patsubst tb/%,$(FIX_SRC)/tb/%,$(BENCH_SOURCES))) \
                    $(FIX_SRC)/rtl/top/ars_revision.sv $(SPARE_MODELS)
FIX_RESET_SOURCES = $(FIX_SRC)/rtl/top/ars_revision.sv $(SPARE_MODELS) \
                    $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(patsubst tb/%,$(FIX_SRC)/tb/%,$(ars_top_RESET_SOURCES)))
FIX_CHECK_VARS = CHECKS_DIR=$(FIX_CHECKS_DIR) ECO_CHECKS_DIR=$(FIX_CHECKS_DIR) \
                 ECO_BANNED_DEF_ars_lane=$(FIX_LANE_DIR)/final.def ECO_BANNED_DEF_ars_top=$(FIX_TOP_DIR)/final.def \
                 SLVT_DEF_ars_lane=$(FIX_LANE_DIR)/final.def SLVT_DEF_ars_top=$(FIX_TOP_DIR)/final.def \
                 SCAN_DB_ars_lane=$(FIX_LANE_DIR)/1_fix.odb SCAN_DB_ars_top=$(FIX_TOP_DIR)/1_fix.odb \
                 SCAN_CHAINS_ars_top=$(STATUS_DIR)/scan_chains.txt \
                 FLAT_DIR=$(BUILD)/flat-fix FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
                 FLAT_DB_ars_lane=$(FIX_LANE_DIR)/1_fix.odb FLAT_DB_ars_top=$(FIX_TOP_DIR)/1_fix.odb \
                 FLAT_NETLIST_ars_lane=$(FIX_LANE_DIR)/final.v FLAT_NETLIST_ars_top=$(FIX_TOP_DIR)/final.v \
                 GATE_DB_ars_lane=$(FIX_LANE_DIR)/1_fix.odb GATE_DRC_ars_lane=$(FIX_LANE_DIR)/reports/route_drc.rpt \
                 GATE_TIMING_ars_lane="$(foreach corner,SS TT FF,$(FIX_LANE_DIR)/reports/route_$(corner).log)" \
                 GATE_DIR_ars_lane=$(FIX_CHECKS_DIR)/ars_lane/gate \
                 GATE_DB_ars_top=$(FIX_TOP_DIR)/1_fix.odb GATE_TIMING_ars_top=$(FIX_TOP_DIR)/reports/route.log \
                 GATE_DRC_ars_top=$(FIX_TOP_DIR)/reports/route_drc.rpt GATE_DIR_ars_top=$(FIX_CHECKS_DIR)/ars_top/gate

FIX_CHECKS := lane top flat reset latency gate flip equiv map units bench-old

.PHONY: checks-fix $(foreach name,$(FIX_CHECKS),check-fix-$(name))

check-fix-lane:
	@$(MAKE) -s --no-print-directory $(FIX_CHECK_VARS) check-eco-banned-ars_lane check-slvt-ars_lane check-scan-ars_lane

check-fix-top:
	@$(MAKE) -s --no-print-directory $(FIX_CHECK_VARS) check-eco-banned-ars_top check-slvt-ars_top check-scan-ars_top

check-fix-flat:
	@$(MAKE) -s --no-print-directory $(FIX_CHECK_VARS) check-flat

check-fix-reset: fix-src
	@$(MAKE) -s --no-print-directory $(FIX_CHECK_VARS) ars_top_RESET_SOURCES="$(FIX_RESET_SOURCES)" check-reset-ars_top

check-fix-latency: fix-src
	@$(MAKE) -s --no-print-directory $(FIX_CHECK_VARS) BENCH_SOURCES="$(FIX_BENCH_SOURCES)" check-latency

check-fix-gate:
	@$(MAKE) -s --no-print-directory $(FIX_CHECK_VARS) gate-lane gate-top

check-fix-flip:
	@$(MAKE) -s --no-print-directory SPARE_ID=0x41525304 SPARE_FLIP_NETLIST=$(FIX_TOP_DIR)/final.v \
	  SPARE_FLIP_LANE=$(FIX_LANE_DIR)/final.v SPARE_FLIP_DIR=$(FIX_CHECKS_DIR)/flip spare-flip

check-fix-equiv:
	@$(MAKE) -s --no-print-directory equiv-fix-lane equiv-fix-top

check-fix-map:
	@$(MAKE) -s --no-print-directory check-fix-map-bad

check-fix-units:
	@$(MAKE) -s --no-print-directory fix-units fix-units-old

check-fix-bench-old:
	@$(MAKE) -s --no-print-directory fix-bench-old

checks-fix:
	@failed=""; \
	for name in $(FIX_CHECKS); do \
	  $(MAKE) -s --no-print-directory check-fix-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-fix: FAIL:$$failed"; exit 1; fi; \
	echo "checks-fix: pass"

# ----------------------------------------------------------------------------
# Picture of release 1.4
# ----------------------------------------------------------------------------

# the lane with the spares that the mends take in orange
doc/img/ars_lane_fix_placed.png: $(FIX_LANE_DIR)/final.def $(FIX_LANE_DIR)/used.txt flow/spare/spare_map.py
	python3 flow/spare/spare_map.py --def $< --lef $(ars_lane_LEFS) --blocks ctrl --used $(FIX_LANE_DIR)/used.txt --out $@
	$(call picture_shrink,$@)
