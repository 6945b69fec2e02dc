# ============================================================================
# status.mk : release 1.1, the STATUS register change by ECO
# ============================================================================

# The tree's RTL and bench stay release 1.0's. Release 1.1 applies its
# patches to copies under $(STATUS_SRC), and every step of the release reads
# those copies. STATUS_SRC and STATUS_DIR are set in the Makefile, ahead of
# the tools include.
STATUS_DESIGN := designs/ars_top-status.json

ars_top_status_RTL = $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(ars_top_RTL))

.PHONY: status-src

status-src: $(STATUS_SRC)/rtl.ok $(STATUS_SRC)/tb.ok

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

$(STATUS_SRC)/rtl.ok: eco/status_rtl.patch $(ars_top_RTL)
	rm -rf $(STATUS_SRC)/rtl $@
	mkdir -p $(STATUS_SRC)
	cp -r rtl $(STATUS_SRC)/rtl
	patch -p1 -s -d $(STATUS_SRC) --no-backup-if-mismatch < eco/status_rtl.patch
	touch $@

$(STATUS_SRC)/tb.ok: eco/status_tb.patch $(filter-out tb/bench.f,$(wildcard tb/*.* tb/models/*.sv)) $(BENCH_VECTORS)
	rm -rf $(STATUS_SRC)/tb $@
	mkdir -p $(STATUS_SRC)
	cp -r tb $(STATUS_SRC)/tb
	patch -p1 -s -d $(STATUS_SRC) --no-backup-if-mismatch < eco/status_tb.patch
	touch $@

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

# The patch is derived from the reference netlist and release 1.0's routed
# top, the kit-update ECO's final layout. It names the cells to add, the
# connections to make and the cells that the change leaves driving nothing.
STATUS_START ?= $(ECO_TOP_DIR)/10_final.odb
STATUS_BASE  ?= $(ECO_TOP_DIR)/final.def

$(STATUS_DIR)/start.sha256: ECO_START = $(STATUS_START)
$(STATUS_DIR)/start.sha256: $(STATUS_START)

$(STATUS_DIR)/patch.txt: $(STATUS_REF_DIR)/synth.v $(STATUS_BASE) flow/eco/logic_patch.py $(STATUS_LIBS)
	mkdir -p $(STATUS_DIR)/reports
	python3 flow/eco/logic_patch.py --reference $< --def $(STATUS_BASE) \
	  --lib $(call corner_libs,SS) $(STATUS_LIBS) --clock clk --clock hclk --skip-port 'scan_out*' \
	  --out $@.tmp --except-out $(STATUS_DIR)/except.txt > $(STATUS_DIR)/reports/patch.log \
	  || { tail -20 $(STATUS_DIR)/reports/patch.log; exit 1; }
	mv $@.tmp $@
	grep -E '^logic patch:' $(STATUS_DIR)/reports/patch.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(STATUS_DIR)/1_status.odb: $(STATUS_DIR)/patch.txt $(STATUS_DIR)/start.sha256 flow/eco/status.tcl $(ECO_INPUTS) \
                            $(ECO_TOP_VIEWS) flow/top/settings.tcl flow/constraints/ars_top.sdc flow/scan/trace.tcl
	mkdir -p $(STATUS_DIR)/logs $(STATUS_DIR)/reports
	@$(call eco_run,ars_top,top,flow/eco/status.tcl,1_status,$(STATUS_DIR),IN_DB=$(STATUS_START) OUT_DB=$@ \
	  PATCH=$(STATUS_DIR)/patch.txt CHAIN_IN=$(TOP_DIR)/scan_chains.txt CHAIN_OUT=$(STATUS_DIR)/scan_chains.txt \
	  $(ECO_TOP_LIBS) ECO_HOOKS=$(ECO_HOOKS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) KIT_UPDATE=$(KIT_UPDATE) \
	  DRC_REPORT=$(STATUS_DIR)/reports/route_drc.rpt)
	cp $(STATUS_DIR)/logs/1_status.log $(STATUS_DIR)/reports/status.log
	grep -E '^status (before|routed|removed|clock|scan|chain|nets)|^status:' $(STATUS_DIR)/reports/status.log

$(STATUS_DIR)/scan_chains.txt: $(STATUS_DIR)/1_status.odb ;
$(STATUS_DIR)/except.txt: $(STATUS_DIR)/patch.txt ;

# The sign-off file names the cells that the change adds to the clock tree
# or removes, and must name exactly those of the patch.
check-status-except: $(STATUS_DIR)/except.txt
	@python3 -c 'import sys, tomllib; listed = tomllib.load(open("signoff/ars_top.status.toml", "rb"))["frozen"]["except"]; \
	  made = open(sys.argv[1]).read().split(); \
	  print("status except: the sign-off file lists %d names, the patch %d, %s" % (len(listed), len(made), "the same" if listed == made else "they DIFFER")); \
	  sys.exit(listed != made)' $<

.PHONY: check-status-except

# fill, layout files and routed timing, by the top's own final stage
$(STATUS_DIR)/10_final.odb: $(STATUS_DIR)/1_status.odb flow/top/final.tcl flow/top/settings.tcl flow/top/corners.tcl
	@$(call eco_run,ars_top,top,flow/top/final.tcl,10_final,$(STATUS_DIR),IN_DB=$< OUT_DB=$@ \
	  $(ECO_TOP_LIBS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) OUT_DEF=$(STATUS_DIR)/final.def OUT_NETLIST=$(STATUS_DIR)/final.v)
	cp $(STATUS_DIR)/logs/10_final.log $(STATUS_DIR)/reports/route.log
	grep -E '^routed' $(STATUS_DIR)/reports/route.log

$(STATUS_DIR)/final.def $(STATUS_DIR)/final.v: $(STATUS_DIR)/10_final.odb ;

$(STATUS_DIR)/final.gds: $(STATUS_DIR)/final.def $(ECO_TOP_GDS_CELLS) flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_top --lef $(ars_top_LEFS) --gds $(ECO_TOP_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(STATUS_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(STATUS_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(STATUS_DIR)/logs/stream_gds.log

$(STATUS_DIR)/views/ars_top.lef: $(STATUS_DIR)/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/abstract.tcl,abstract,$(STATUS_DIR),IN_DB=$< OUT_LEF=$@)

$(STATUS_DIR)/views/ars_top_%.lib: $(STATUS_DIR)/10_final.odb $(ECO_LANE_DIR)/views/ars_lane_%.lib flow/top/views.tcl flow/top/settings.tcl flow/constraints/ars_top.sdc
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/top/views.tcl,views_$*,$(STATUS_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call eco_top_libs,$*)" LAYOUT_HOOKS=$(LAYOUT_HOOKS))

# what the change did to release 1.0's top
$(STATUS_DIR)/reports/compare.txt: $(STATUS_DIR)/final.def flow/eco/compare.py
	@$(call need_input,status compare,$(STATUS_BASE))
	python3 flow/eco/compare.py --start $(STATUS_BASE) --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

.PHONY: status status-views

status: $(STATUS_DIR)/final.def $(STATUS_DIR)/final.gds status-views $(STATUS_DIR)/reports/compare.txt
status-views: $(STATUS_DIR)/views/ars_top.lef $(foreach corner,SS TT FF,$(STATUS_DIR)/views/ars_top_$(corner).lib)

# ----------------------------------------------------------------------------
# Checks of release 1.1
# ----------------------------------------------------------------------------

# The project's checks run again on release 1.1's files through their
# variables, with their reports under build/checks-status. The lanes are
# release 1.0's ECO lanes. The four-state reset run and the latency run
# read the patched RTL and bench.
STATUS_CHECKS_DIR := $(BUILD)/checks-status
STATUS_BENCH_SOURCES = $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(patsubst tb/%,$(STATUS_SRC)/tb/%,$(BENCH_SOURCES)))
STATUS_RESET_SOURCES = $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(patsubst tb/%,$(STATUS_SRC)/tb/%,$(ars_top_RESET_SOURCES)))
STATUS_CHECK_VARS = CHECKS_DIR=$(STATUS_CHECKS_DIR) ECO_CHECKS_DIR=$(STATUS_CHECKS_DIR) \
                    ECO_BANNED_DEF_ars_top=$(STATUS_DIR)/final.def SLVT_DEF_ars_top=$(STATUS_DIR)/final.def \
                    SCAN_DB_ars_top=$(STATUS_DIR)/10_final.odb SCAN_CHAINS_ars_top=$(STATUS_DIR)/scan_chains.txt \
                    FLAT_DIR=$(BUILD)/flat-status FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
                    FLAT_DB_ars_lane=$(ECO_LANE_DIR)/10_final.odb FLAT_DB_ars_top=$(STATUS_DIR)/10_final.odb \
                    FLAT_NETLIST_ars_lane=$(ECO_LANE_DIR)/final.v FLAT_NETLIST_ars_top=$(STATUS_DIR)/final.v \
                    GATE_DB_ars_top=$(STATUS_DIR)/10_final.odb GATE_TIMING_ars_top=$(STATUS_DIR)/reports/route.log \
                    GATE_DRC_ars_top=$(STATUS_DIR)/reports/route_drc.rpt GATE_DIR_ars_top=$(STATUS_CHECKS_DIR)/ars_top/gate

.PHONY: checks-status check-status-top check-status-flat check-status-reset check-status-latency check-status-gate

check-status-top: check-status-except
	@$(MAKE) -s --no-print-directory $(STATUS_CHECK_VARS) check-eco-banned-ars_top check-slvt-ars_top check-scan-ars_top

check-status-flat:
	@$(MAKE) -s --no-print-directory $(STATUS_CHECK_VARS) check-flat

check-status-reset: status-src
	@$(MAKE) -s --no-print-directory $(STATUS_CHECK_VARS) ars_top_RESET_SOURCES="$(STATUS_RESET_SOURCES)" check-reset-ars_top

check-status-latency: status-src
	@$(MAKE) -s --no-print-directory $(STATUS_CHECK_VARS) BENCH_SOURCES="$(STATUS_BENCH_SOURCES)" check-latency

check-status-gate:
	@$(MAKE) -s --no-print-directory $(STATUS_CHECK_VARS) gate-top

checks-status:
	@failed=""; \
	for name in top flat reset latency gate; do \
	  $(MAKE) -s --no-print-directory check-status-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-status: FAIL:$$failed"; exit 1; fi; \
	echo "checks-status: pass"

# ----------------------------------------------------------------------------
# Timing of release 1.0 and 1.1, for the run record
# ----------------------------------------------------------------------------

# Release 1.0's top is the kit-update ECO's final layout. Both are timed
# with the update's extraction, setup at SS and hold at FF, in both modes.
$(foreach case,$(ECO_TIMING_CASES),\
  $(eval $(call eco_timing_case,ars_top,top,release10,$(ECO_TOP_DIR)/10_final.odb,$(case),$(ECO_TOP_DIR)/10_final.odb)) \
  $(eval $(call eco_timing_case,ars_top,top,release11,$(STATUS_DIR)/10_final.odb,$(case),$(STATUS_DIR)/10_final.odb)))

STATUS_TIMING_LOGS = $(foreach state,release10 release11,\
                       $(foreach case,$(ECO_TIMING_CASES),$(ECO_TIMING_DIR)/ars_top/$(state)_$(case).log))

.PHONY: status-timing

status-timing: $(STATUS_TIMING_LOGS)
	@failed=0; \
	for log in $(STATUS_TIMING_LOGS); do \
	  grep -h '^eco timing' $$log || { echo "status timing: FAIL, no summary in $$log"; failed=1; }; \
	done > $(ECO_TIMING_DIR)/status_summary.txt; \
	cat $(ECO_TIMING_DIR)/status_summary.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Picture of release 1.1
# ----------------------------------------------------------------------------

doc/img/ars_top_status_routed.png: $(STATUS_DIR)/final.def flow/top/picture_routed.tcl
	LEF_FILES="$(ECO_TOP_LEFS)" IN_DEF=$< OUT_PNG=$@ \
	  $(call picture_run,flow/top/picture_routed.tcl,$(STATUS_DIR)/logs/picture_routed.log)
	$(call picture_shrink,$@)
