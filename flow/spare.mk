# ============================================================================
# spare.mk : release 1.3, spare cells and metal revision by ECO
# ============================================================================

# The lane starts from the kit-update ECO's lane and the top from release
# 1.1's top. Both keep their databases and write their own folders.
SPARE_PLAN       := flow/spare/plan.txt
SPARE_INPUTS      = flow/spare/spares.tcl flow/spare/place.tcl $(SPARE_PLAN) flow/eco/settings.tcl flow/eco/replace.tcl \
                    $(KIT_UPDATE)/dont_use.txt
SPARE_LANE_START ?= $(ECO_LANE_DIR)/10_final.odb
SPARE_TOP_START  ?= $(STATUS_DIR)/10_final.odb

$(SPARE_LANE_DIR)/start.sha256: ECO_START = $(SPARE_LANE_START)
$(SPARE_LANE_DIR)/start.sha256: $(SPARE_LANE_START)
$(SPARE_TOP_DIR)/start.sha256: ECO_START = $(SPARE_TOP_START)
$(SPARE_TOP_DIR)/start.sha256: $(SPARE_TOP_START)

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(SPARE_LANE_DIR)/1_spare.odb: $(SPARE_LANE_DIR)/start.sha256 $(SPARE_INPUTS) $(LANE_TIMING)
	mkdir -p $(SPARE_LANE_DIR)/logs $(SPARE_LANE_DIR)/reports
	@$(call eco_run,ars_lane,lane,flow/spare/spares.tcl,1_spare,$(SPARE_LANE_DIR),IN_DB=$(SPARE_LANE_START) OUT_DB=$@ \
	  LEVEL=ars_lane PLAN=$(SPARE_PLAN) SPARE_LIST=$(SPARE_LANE_DIR)/spares.txt \
	  $(LANE_CORNERS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) KIT_UPDATE=$(KIT_UPDATE) \
	  DRC_REPORT=$(SPARE_LANE_DIR)/reports/route_drc.rpt)
	cp $(SPARE_LANE_DIR)/logs/1_spare.log $(SPARE_LANE_DIR)/reports/spare.log
	grep -E '^spare (before|routed|grid|block|cells|nets|free)|^spare:' $(SPARE_LANE_DIR)/reports/spare.log

$(SPARE_LANE_DIR)/spares.txt: $(SPARE_LANE_DIR)/1_spare.odb ;

$(SPARE_LANE_DIR)/10_final.odb: $(SPARE_LANE_DIR)/1_spare.odb flow/lane/final.tcl flow/lane/settings.tcl
	@$(call eco_run,ars_lane,lane,flow/lane/final.tcl,10_final,$(SPARE_LANE_DIR),IN_DB=$< OUT_DB=$@ \
	  OUT_DEF=$(SPARE_LANE_DIR)/final.def OUT_NETLIST=$(SPARE_LANE_DIR)/final.v)

$(SPARE_LANE_DIR)/final.def $(SPARE_LANE_DIR)/final.v: $(SPARE_LANE_DIR)/10_final.odb ;

$(SPARE_LANE_DIR)/final.gds: $(SPARE_LANE_DIR)/final.def flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_lane --lef $(ars_lane_LEFS) --gds $(LANE_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(SPARE_LANE_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(SPARE_LANE_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(SPARE_LANE_DIR)/logs/stream_gds.log

$(SPARE_LANE_DIR)/views/ars_lane.lef: $(SPARE_LANE_DIR)/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/abstract.tcl,abstract,$(SPARE_LANE_DIR),IN_DB=$< OUT_LEF=$@)

$(SPARE_LANE_DIR)/views/ars_lane_%.lib: $(SPARE_LANE_DIR)/10_final.odb flow/lane/views.tcl flow/constraints/ars_lane.sdc $(LANE_HOOKS)
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/lane/views.tcl,views_$*,$(SPARE_LANE_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))

$(SPARE_LANE_DIR)/reports/route_%.log: $(SPARE_LANE_DIR)/10_final.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_route_$*,$(SPARE_LANE_DIR),IN_DB=$< CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(SPARE_LANE_DIR)/logs/report_route_$*.log $@
	grep -E '^final:' $@

$(SPARE_LANE_DIR)/reports/shift_SS.log: $(SPARE_LANE_DIR)/10_final.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_shift_SS,$(SPARE_LANE_DIR),IN_DB=$< CORNER=SS \
	  ARS_MODE=shift LIB_FILES="$(call corner_libs,SS) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(SPARE_LANE_DIR)/logs/report_shift_SS.log $@
	grep -E '^final:' $@ | sed 's/^final:/shift:/'

$(SPARE_LANE_DIR)/reports/compare.txt: $(SPARE_LANE_DIR)/final.def flow/eco/compare.py
	@$(call need_input,spare compare,$(ECO_LANE_DIR)/final.def)
	python3 flow/eco/compare.py --start $(ECO_LANE_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

.PHONY: spare-lane spare-lane-views spare-lane-report

spare-lane: $(SPARE_LANE_DIR)/final.def $(SPARE_LANE_DIR)/final.gds spare-lane-views spare-lane-report $(SPARE_LANE_DIR)/reports/compare.txt
spare-lane-views: $(SPARE_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(SPARE_LANE_DIR)/views/ars_lane_$(corner).lib)
spare-lane-report: $(foreach corner,SS TT FF,$(SPARE_LANE_DIR)/reports/route_$(corner).log) $(SPARE_LANE_DIR)/reports/shift_SS.log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top reads release 1.3's lane views and GDS. Its database keeps the
# frozen lane's abstract, so the two abstracts are compared first.
spare_top_libs  = $(call corner_libs,$(1)) $(LIB_DIR)/fakeram_256x64.lib $(SPARE_LANE_DIR)/views/ars_lane_$(1).lib
SPARE_TOP_LIBS  = LIB_FILES="$(call spare_top_libs,SS)" TYPICAL_LIB_FILES="$(call spare_top_libs,TT)" \
                  FAST_LIB_FILES="$(call spare_top_libs,FF)"
SPARE_TOP_VIEWS = $(SPARE_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(SPARE_LANE_DIR)/views/ars_lane_$(corner).lib)
SPARE_TOP_GDS_CELLS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
                      $(SPARE_LANE_DIR)/final.gds

$(SPARE_TOP_DIR)/1_spare.odb: $(SPARE_TOP_DIR)/patch.txt $(SPARE_TOP_DIR)/start.sha256 $(SPARE_INPUTS) $(SPARE_TOP_VIEWS) \
                              flow/top/settings.tcl flow/constraints/ars_top.sdc
	@$(call need_input,spare top,$(LANE_LEF))
	cmp $(LANE_LEF) $(SPARE_LANE_DIR)/views/ars_lane.lef \
	  || { echo "spare top: the lane's abstract of release 1.3 differs from the frozen one"; exit 1; }
	mkdir -p $(SPARE_TOP_DIR)/logs $(SPARE_TOP_DIR)/reports
	@$(call eco_run,ars_top,top,flow/spare/spares.tcl,1_spare,$(SPARE_TOP_DIR),IN_DB=$(SPARE_TOP_START) OUT_DB=$@ \
	  LEVEL=ars_top PLAN=$(SPARE_PLAN) SPARE_LIST=$(SPARE_TOP_DIR)/spares.txt PATCH=$(SPARE_TOP_DIR)/patch.txt \
	  $(SPARE_TOP_LIBS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) KIT_UPDATE=$(KIT_UPDATE) \
	  DRC_REPORT=$(SPARE_TOP_DIR)/reports/route_drc.rpt)
	cp $(SPARE_TOP_DIR)/logs/1_spare.log $(SPARE_TOP_DIR)/reports/spare.log
	grep -E '^spare (before|routed|grid|block|cells|nets|free|revision|taps)|^spare:' $(SPARE_TOP_DIR)/reports/spare.log

$(SPARE_TOP_DIR)/spares.txt: $(SPARE_TOP_DIR)/1_spare.odb ;

$(SPARE_TOP_DIR)/10_final.odb: $(SPARE_TOP_DIR)/1_spare.odb flow/top/final.tcl flow/top/settings.tcl flow/top/corners.tcl
	@$(call eco_run,ars_top,top,flow/top/final.tcl,10_final,$(SPARE_TOP_DIR),IN_DB=$< OUT_DB=$@ \
	  $(SPARE_TOP_LIBS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) OUT_DEF=$(SPARE_TOP_DIR)/final.def OUT_NETLIST=$(SPARE_TOP_DIR)/final.v)
	cp $(SPARE_TOP_DIR)/logs/10_final.log $(SPARE_TOP_DIR)/reports/route.log
	grep -E '^routed' $(SPARE_TOP_DIR)/reports/route.log

$(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/final.v: $(SPARE_TOP_DIR)/10_final.odb ;

$(SPARE_TOP_DIR)/final.gds: $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_GDS_CELLS) flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_top --lef $(ars_top_LEFS) --gds $(SPARE_TOP_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(SPARE_TOP_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(SPARE_TOP_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(SPARE_TOP_DIR)/logs/stream_gds.log

$(SPARE_TOP_DIR)/views/ars_top.lef: $(SPARE_TOP_DIR)/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/abstract.tcl,abstract,$(SPARE_TOP_DIR),IN_DB=$< OUT_LEF=$@)

$(SPARE_TOP_DIR)/views/ars_top_%.lib: $(SPARE_TOP_DIR)/10_final.odb $(SPARE_LANE_DIR)/views/ars_lane_%.lib flow/top/views.tcl flow/top/settings.tcl flow/constraints/ars_top.sdc
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/top/views.tcl,views_$*,$(SPARE_TOP_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call spare_top_libs,$*)" LAYOUT_HOOKS=$(LAYOUT_HOOKS))

$(SPARE_TOP_DIR)/reports/compare.txt: $(SPARE_TOP_DIR)/final.def flow/eco/compare.py
	@$(call need_input,spare compare,$(STATUS_DIR)/final.def)
	python3 flow/eco/compare.py --start $(STATUS_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

.PHONY: spare-top spare-top-views spare

spare-top: $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/final.gds spare-top-views $(SPARE_TOP_DIR)/reports/compare.txt
spare-top-views: $(SPARE_TOP_DIR)/views/ars_top.lef $(foreach corner,SS TT FF,$(SPARE_TOP_DIR)/views/ars_top_$(corner).lib)
spare: spare-lane spare-top

# ----------------------------------------------------------------------------
# Checks of release 1.3
# ----------------------------------------------------------------------------

# Besides the spares, the sign-off file names the cells that the revision
# patch removes, and must name exactly those of the patch.
check-spare-except: $(SPARE_TOP_DIR)/except.txt
	@python3 -c 'import sys, tomllib; listed = [name for name in tomllib.load(open("signoff/ars_top.spare.toml", "rb"))["frozen"]["except"] if name != "spare_*"]; \
	  made = open(sys.argv[1]).read().split(); \
	  print("spare except: the sign-off file lists %d names, the patch %d, %s" % (len(listed), len(made), "the same" if listed == made else "they DIFFER")); \
	  sys.exit(listed != made)' $<

# The project's checks run again on release 1.3's files, with their reports
# under build/checks-spare. The reset and latency runs read the patched RTL
# and bench, with the revision wrapper and its tie cells' models.
SPARE_CHECKS_DIR := $(BUILD)/checks-spare
SPARE_MODELS      = $(sort $(wildcard eco/models/*.sv))
SPARE_BENCH_SOURCES = $(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(patsubst tb/%,$(SPARE_SRC)/tb/%,$(BENCH_SOURCES))) \
                      $(SPARE_SRC)/rtl/top/ars_revision.sv $(SPARE_MODELS)
SPARE_RESET_SOURCES = $(SPARE_SRC)/rtl/top/ars_revision.sv $(SPARE_MODELS) \
                      $(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(patsubst tb/%,$(SPARE_SRC)/tb/%,$(ars_top_RESET_SOURCES)))
SPARE_CHECK_VARS = CHECKS_DIR=$(SPARE_CHECKS_DIR) ECO_CHECKS_DIR=$(SPARE_CHECKS_DIR) \
                   ECO_BANNED_DEF_ars_lane=$(SPARE_LANE_DIR)/final.def ECO_BANNED_DEF_ars_top=$(SPARE_TOP_DIR)/final.def \
                   SLVT_DEF_ars_lane=$(SPARE_LANE_DIR)/final.def SLVT_DEF_ars_top=$(SPARE_TOP_DIR)/final.def \
                   SCAN_DB_ars_lane=$(SPARE_LANE_DIR)/10_final.odb SCAN_DB_ars_top=$(SPARE_TOP_DIR)/10_final.odb \
                   SCAN_CHAINS_ars_top=$(STATUS_DIR)/scan_chains.txt \
                   FLAT_DIR=$(BUILD)/flat-spare FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
                   FLAT_DB_ars_lane=$(SPARE_LANE_DIR)/10_final.odb FLAT_DB_ars_top=$(SPARE_TOP_DIR)/10_final.odb \
                   FLAT_NETLIST_ars_lane=$(SPARE_LANE_DIR)/final.v FLAT_NETLIST_ars_top=$(SPARE_TOP_DIR)/final.v \
                   GATE_DB_ars_lane=$(SPARE_LANE_DIR)/10_final.odb GATE_DRC_ars_lane=$(SPARE_LANE_DIR)/reports/route_drc.rpt \
                   GATE_TIMING_ars_lane="$(foreach corner,SS TT FF,$(SPARE_LANE_DIR)/reports/route_$(corner).log)" \
                   GATE_DIR_ars_lane=$(SPARE_CHECKS_DIR)/ars_lane/gate \
                   GATE_DB_ars_top=$(SPARE_TOP_DIR)/10_final.odb GATE_TIMING_ars_top=$(SPARE_TOP_DIR)/reports/route.log \
                   GATE_DRC_ars_top=$(SPARE_TOP_DIR)/reports/route_drc.rpt GATE_DIR_ars_top=$(SPARE_CHECKS_DIR)/ars_top/gate

SPARE_CHECKS := lane top flat reset latency gate layout flip equiv

.PHONY: check-spare-except checks-spare $(foreach name,$(SPARE_CHECKS),check-spare-$(name))

check-spare-lane:
	@$(MAKE) -s --no-print-directory $(SPARE_CHECK_VARS) check-eco-banned-ars_lane check-slvt-ars_lane check-scan-ars_lane

check-spare-top: check-spare-except
	@$(MAKE) -s --no-print-directory $(SPARE_CHECK_VARS) check-eco-banned-ars_top check-slvt-ars_top check-scan-ars_top

check-spare-flat:
	@$(MAKE) -s --no-print-directory $(SPARE_CHECK_VARS) check-flat

check-spare-reset: spare-src
	@$(MAKE) -s --no-print-directory $(SPARE_CHECK_VARS) ars_top_RESET_SOURCES="$(SPARE_RESET_SOURCES)" check-reset-ars_top

check-spare-latency: spare-src
	@$(MAKE) -s --no-print-directory $(SPARE_CHECK_VARS) BENCH_SOURCES="$(SPARE_BENCH_SOURCES)" check-latency

check-spare-gate:
	@$(MAKE) -s --no-print-directory $(SPARE_CHECK_VARS) gate-lane gate-top

check-spare-layout:
	@$(MAKE) -s --no-print-directory check-spare-ars_lane check-spare-ars_top check-spare-bad

check-spare-flip:
	@$(MAKE) -s --no-print-directory spare-flip

check-spare-equiv:
	@$(MAKE) -s --no-print-directory equiv-spare equiv-eco-spare-lane

checks-spare:
	@failed=""; \
	for name in $(SPARE_CHECKS); do \
	  $(MAKE) -s --no-print-directory check-spare-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-spare: FAIL:$$failed"; exit 1; fi; \
	echo "checks-spare: pass"

# ----------------------------------------------------------------------------
# Picture of release 1.3
# ----------------------------------------------------------------------------

SPARE_TOP_LEFS = $(filter-out $(LANE_LEF),$(ars_top_LEFS)) $(SPARE_LANE_DIR)/views/ars_lane.lef

# The viewer draws no highlight without its window, so the spares are drawn
# from the final DEF by a script of the project's own.
doc/img/ars_top_spare_placed.png: $(SPARE_TOP_DIR)/final.def flow/spare/spare_map.py
	python3 flow/spare/spare_map.py --def $< --lef $(SPARE_TOP_LEFS) --blocks regs sched --out $@
	$(call picture_shrink,$@)
