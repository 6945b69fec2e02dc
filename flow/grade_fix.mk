# ============================================================================
# grade_fix.mk : release 1.6, the mended 1.6 GHz grade of both levels
# ============================================================================

# Release 1.6 is a new layout of both grade levels under $(GRADE_FIX_BUILD),
# made by the grade's own rules, settings and kit from the mended copy of
# release 1.1's RTL. Release 1.2 had no spare cells to take the mends.
GRADE_FIX_BUILD := $(BUILD)/grade_fix

GRADE_FIX_MAKE = ARS_GRADE=1600 ARS_CLK_PERIOD=625 ARS_LANE_OUTSIDE=$(GRADE_LANE_OUTSIDE) \
                 KIT_DONT_USE=$(KIT_UPDATE)/dont_use.tcl SYNTH_DONT_USE=$(KIT_UPDATE)/dont_use.tcl \
                 $(MAKE) --no-print-directory BUILD=$(GRADE_FIX_BUILD) RTL_DIR=$(GRADE_FIX_SRC)/rtl KIT_UPDATE=$(KIT_UPDATE) \
                 LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl RC_RULES=$(KIT_UPDATE)/rcx_patterns.rules

# Any target of release 1.6's build, such as grade-fix-lane-final.
grade-fix-%: $(GRADE_FIX_SRC)/rtl.ok $(KIT_UPDATE)/dont_use.txt
	+@$(GRADE_FIX_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.6's bench
# ----------------------------------------------------------------------------

# Every run of release 1.6's bench at the grade's period and at 0.627 ns,
# the fault runs of releases 1.4 and 1.5 included, on the mended RTL. The
# runs read their vectors from the patched copy.
GRADE_FIX_BENCH_TESTS = $(BENCH_TESTS) wrap top_rows cfg_stop
GRADE_FIX_BENCH_DIR   = $(GRADE_FIX_SRC)/bench

$(GRADE_FIX_BENCH_DIR)/verilator/bench: $(GRADE_FIX_SRC)/rtl.ok $(GRADE_FIX_SRC)/tb.ok
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(GRADE_FIX_BENCH_SOURCES) > $(@D)/bench.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module ars_tb -o bench --Mdir $(@D) -j $(THREADS) -f $(@D)/bench.f > $(@D)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

$(GRADE_FIX_BENCH_DIR)/verilator/%.log: $(GRADE_FIX_BENCH_DIR)/verilator/bench
	$(GRADE_FIX_BENCH_DIR)/verilator/bench +test=$(word 1,$(subst @, ,$*)) +period_ns=$(word 2,$(subst @, ,$*)) \
	  +vectors=$(GRADE_FIX_SRC)/tb/vectors > $@.run 2>&1 || true
	$(call bench_verdict,$@.run,$@)

.PHONY: grade-fix-bench grade-fix-variants

grade-fix-bench: $(foreach period,0.625 0.627,$(patsubst %,$(GRADE_FIX_BENCH_DIR)/verilator/%@$(period).log,$(GRADE_FIX_BENCH_TESTS)))
	@grep -h '^sweep: \|^STATUS: ' $(GRADE_FIX_BENCH_DIR)/verilator/strips@0.625.log
	@echo "grade fix bench: $(words $^) runs pass"

# The two STATUS variants of release 1.2 must fail release 1.6's strips run
# at 0.625 ns as well.
$(GRADE_VARIANTS:%=$(GRADE_FIX_SRC)/%/rtl.ok): $(GRADE_FIX_SRC)/%/rtl.ok: tests/cases/%.patch $(GRADE_FIX_SRC)/rtl.ok
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(GRADE_FIX_SRC)/rtl $(@D)/rtl
	patch -p1 -s -d $(@D) --no-backup-if-mismatch < $<
	touch $@

$(GRADE_VARIANTS:%=$(GRADE_FIX_SRC)/%/strips.log): $(GRADE_FIX_SRC)/%/strips.log: $(GRADE_FIX_SRC)/%/rtl.ok $(GRADE_FIX_SRC)/tb.ok
	printf '%s\n' $(patsubst $(GRADE_FIX_SRC)/rtl/%,$(GRADE_FIX_SRC)/$*/rtl/%,$(GRADE_FIX_BENCH_SOURCES)) > $(GRADE_FIX_SRC)/$*/bench.f
	$(call simulate,$(GRADE_FIX_SRC)/$*/bench.f,ars_tb,1) +test=strips +period_ns=0.625 > $@.run 2>&1 || true
	mv $@.run $@

grade-fix-variants: $(GRADE_VARIANTS:%=$(GRADE_FIX_SRC)/%/strips.log)
	@for name in $(GRADE_VARIANTS); do \
	  log=$(GRADE_FIX_SRC)/$$name/strips.log; \
	  grep -m 4 '^ERROR' $$log || true; \
	  grep -q '^test strips' $$log || { echo "grade fix variant $$name: FAIL, the run gave no verdict"; exit 1; }; \
	  if grep -qx 'BENCH PASS' $$log; then echo "grade fix variant $$name: FAIL, the strips run passed"; exit 1; fi; \
	  grep -qx 'BENCH FAIL' $$log || { echo "grade fix variant $$name: FAIL, the run ended without BENCH FAIL"; exit 1; }; \
	  echo "grade fix variant $$name: the strips run fails at 0.625 ns, as it must"; \
	done

# ----------------------------------------------------------------------------
# Checks of release 1.6
# ----------------------------------------------------------------------------

# As release 1.2's checks, on release 1.6's RTL, bench and layouts.
GRADE_FIX_BENCH_SOURCES = $(patsubst rtl/%,$(GRADE_FIX_SRC)/rtl/%,$(patsubst tb/%,$(GRADE_FIX_SRC)/tb/%,$(BENCH_SOURCES)))
GRADE_FIX_CHECK_VARS = BENCH_SOURCES="$(GRADE_FIX_BENCH_SOURCES)" BENCH_PERIOD=0.625 \
                       FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
                       ECO_BANNED_DEF_ars_lane=$(GRADE_FIX_BUILD)/ars_lane/final.def \
                       ECO_BANNED_DEF_ars_top=$(GRADE_FIX_BUILD)/ars_top/final.def

.PHONY: checks-grade-fix check-grade-fix-flat

# A check that misses fails the target unless signoff/pending lists it as
# grade-fix-NAME, with its figure and cause.
checks-grade-fix: $(GRADE_FIX_SRC)/rtl.ok $(GRADE_FIX_SRC)/tb.ok
	@failed=""; \
	for name in $(GRADE_CHECKS); do \
	  started=$$(date +%s.%N); \
	  $(GRADE_FIX_MAKE) -s $(GRADE_FIX_CHECK_VARS) $$name || failed="$$failed $$name"; \
	  printf '  %-26s %6.1f s\n' $$name $$(echo "$$(date +%s.%N) - $$started" | bc); \
	done; \
	open=""; missed=""; \
	for name in $$failed; do \
	  if grep -q "^grade-fix-$$name[[:space:]]" signoff/pending 2>/dev/null; then open="$$open $$name"; else missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "checks-grade-fix: open, listed in signoff/pending:$$open"; fi; \
	if [ -n "$$missed" ]; then echo "checks-grade-fix: FAIL:$$missed"; exit 1; fi; \
	echo "checks-grade-fix: pass"

# release 1.6's views and flat timing, whose parasitics the hand-off takes
check-grade-fix-flat: $(GRADE_FIX_SRC)/rtl.ok $(KIT_UPDATE)/dont_use.txt
	+@$(GRADE_FIX_MAKE) lane-final lane-views top-final top-views
	@$(GRADE_FIX_MAKE) -s $(GRADE_FIX_CHECK_VARS) check-flat

# picture of release 1.6's routed top, with its own lanes
doc/img/ars_top_1600_fix_routed.png: $(GRADE_FIX_BUILD)/ars_top/final.def flow/top/picture_routed.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(GRADE_FIX_BUILD)/ars_lane/views/ars_lane.lef" \
	  IN_DEF=$< OUT_PNG=$@ $(call picture_run,flow/top/picture_routed.tcl,$(GRADE_FIX_BUILD)/ars_top/logs/picture_routed.log)
	$(call picture_shrink,$@)
