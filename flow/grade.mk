# ============================================================================
# grade.mk : release 1.2, the 1.6 GHz speed grade of both levels
# ============================================================================

# The grade is a build of its own under $(GRADE_BUILD), made by the same
# rules as the frozen release through a second make with the grade's
# period, settings and kit. Its RTL is release 1.1's patched copy, which
# closed at 1.6 GHz without a change of its own.
GRADE_BUILD := $(BUILD)/grade

# inputs of the grade's own settings: the top keeps release 1.1's pins
GRADE_INPUTS_top := flow/top/pins_release11.csv

# port paths of the lane: the spine's share of the cycle, in ps
GRADE_LANE_OUTSIDE := 360

GRADE_MAKE = ARS_GRADE=1600 ARS_CLK_PERIOD=625 ARS_LANE_OUTSIDE=$(GRADE_LANE_OUTSIDE) \
             KIT_DONT_USE=$(KIT_UPDATE)/dont_use.tcl SYNTH_DONT_USE=$(KIT_UPDATE)/dont_use.tcl \
             $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_DIR=$(STATUS_SRC)/rtl KIT_UPDATE=$(KIT_UPDATE) \
             LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl RC_RULES=$(KIT_UPDATE)/rcx_patterns.rules

# Any target of the grade's build, such as grade-lane-place or
# grade-top-final.
grade-%: $(STATUS_SRC)/rtl.ok $(KIT_UPDATE)/dont_use.txt
	+@$(GRADE_MAKE) $*

# ----------------------------------------------------------------------------
# The grade's bench
# ----------------------------------------------------------------------------

# The grade's bench (GRADE_SRC, set in the Makefile) is release 1.1's patched
# bench with one patch of its own, which aims the strips run's STATUS reads
# by moving the fabric clock.

.PHONY: grade-src grade-bench grade-variants $(GRADE_VARIANTS:%=grade-variant-%)

grade-src: $(GRADE_SRC)/tb.ok

$(GRADE_SRC)/tb.ok: eco/grade_tb.patch $(STATUS_SRC)/tb.ok
	rm -rf $(GRADE_SRC)/tb $@
	mkdir -p $(GRADE_SRC)
	cp -r $(STATUS_SRC)/tb $(GRADE_SRC)/tb
	patch -p1 -s -d $(GRADE_SRC) --no-backup-if-mismatch < eco/grade_tb.patch
	touch $@

GRADE_BENCH_SOURCES = $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(patsubst tb/%,$(GRADE_SRC)/tb/%,$(BENCH_SOURCES)))
GRADE_BENCH_TESTS   = $(BENCH_TESTS) wrap
GRADE_BENCH_DIR     = $(GRADE_SRC)/bench

# Every run of the grade's bench at the grade's period and at 0.627 ns, on
# the grade's RTL, and at release 1.1's 0.689 ns as a check of the patch.
# The grade's RTL is release 1.1's patched copy.
$(GRADE_BENCH_DIR)/verilator/bench: $(STATUS_SRC)/rtl.ok $(GRADE_SRC)/tb.ok
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(GRADE_BENCH_SOURCES) > $(@D)/bench.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module ars_tb -o bench --Mdir $(@D) -j $(THREADS) -f $(@D)/bench.f > $(@D)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

GRADE_BENCH_PERIODS := 0.625 0.627 0.689

$(GRADE_BENCH_DIR)/verilator/%.log: $(GRADE_BENCH_DIR)/verilator/bench
	$(GRADE_BENCH_DIR)/verilator/bench +test=$(word 1,$(subst @, ,$*)) +period_ns=$(word 2,$(subst @, ,$*)) > $@.run 2>&1 || true
	$(call bench_verdict,$@.run,$@)

grade-bench: $(foreach period,$(GRADE_BENCH_PERIODS),$(patsubst %,$(GRADE_BENCH_DIR)/verilator/%@$(period).log,$(GRADE_BENCH_TESTS)))
	@grep -h '^sweep: \|^STATUS: ' $(GRADE_BENCH_DIR)/verilator/strips@0.625.log
	@echo "grade bench: $(words $^) runs pass"

# Two variants of the grade's RTL, whose STATUS fields switch one core edge
# late or one edge early, must fail the strips run at 0.625 ns. Neither is
# part of a release.
GRADE_VARIANTS := status_late status_early

$(GRADE_VARIANTS:%=$(GRADE_SRC)/%/rtl.ok): $(GRADE_SRC)/%/rtl.ok: tests/cases/%.patch $(STATUS_SRC)/rtl.ok
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(STATUS_SRC)/rtl $(@D)/rtl
	patch -p1 -s -d $(@D) --no-backup-if-mismatch < $<
	touch $@

$(GRADE_VARIANTS:%=$(GRADE_SRC)/%/strips.log): $(GRADE_SRC)/%/strips.log: $(GRADE_SRC)/%/rtl.ok $(GRADE_SRC)/tb.ok
	printf '%s\n' $(patsubst $(STATUS_SRC)/rtl/%,$(GRADE_SRC)/$*/rtl/%,$(GRADE_BENCH_SOURCES)) > $(GRADE_SRC)/$*/bench.f
	$(call simulate,$(GRADE_SRC)/$*/bench.f,ars_tb,1) +test=strips +period_ns=0.625 > $@.run 2>&1 || true
	mv $@.run $@

$(GRADE_VARIANTS:%=grade-variant-%): grade-variant-%: $(GRADE_SRC)/%/strips.log
	@grep -m 4 '^ERROR' $< || true
	@grep '^test strips' $< || { echo "grade variant $*: FAIL, the run gave no verdict"; exit 1; }
	@if grep -qx 'BENCH PASS' $<; then echo "grade variant $*: FAIL, the strips run passed"; exit 1; fi
	@grep -qx 'BENCH FAIL' $< || { echo "grade variant $*: FAIL, the run ended without BENCH FAIL"; exit 1; }
	@echo "grade variant $*: the strips run fails at 0.625 ns, as it must"

grade-variants: $(addprefix grade-variant-,$(GRADE_VARIANTS))

# ----------------------------------------------------------------------------
# Checks of release 1.2
# ----------------------------------------------------------------------------

# The project's checks run in the grade's build on its own files. The
# latency and four-state reset runs read release 1.1's patched RTL and
# bench, flat timing extracts with the update's rules, and the
# barred-cell check reads the grade's final layouts.
GRADE_CHECK_VARS = BENCH_SOURCES="$(GRADE_BENCH_SOURCES)" BENCH_PERIOD=0.625 \
                   FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
                   ECO_BANNED_DEF_ars_lane=$(GRADE_BUILD)/ars_lane/final.def \
                   ECO_BANNED_DEF_ars_top=$(GRADE_BUILD)/ars_top/final.def

GRADE_CHECKS := check-slvt-ars_lane check-slvt-ars_top check-eco-banned-ars_lane check-eco-banned-ars_top \
                check-scan-ars_lane check-scan-ars_top check-reset-ars_lane check-reset-ars_top \
                check-latency check-flat check-lane check-top gate-lane gate-top feed-points \
                equiv-lane-final equiv-top-final stage-slack

.PHONY: checks-grade check-grade-flat

# A check that misses fails the target unless signoff/pending lists it as
# grade-NAME, with its figure and cause.
checks-grade: $(STATUS_SRC)/rtl.ok $(GRADE_SRC)/tb.ok
	@failed=""; \
	for name in $(GRADE_CHECKS); do \
	  started=$$(date +%s.%N); \
	  $(GRADE_MAKE) -s $(GRADE_CHECK_VARS) $$name || failed="$$failed $$name"; \
	  printf '  %-26s %6.1f s\n' $$name $$(echo "$$(date +%s.%N) - $$started" | bc); \
	done; \
	open=""; missed=""; \
	for name in $$failed; do \
	  if grep -q "^grade-$$name[[:space:]]" signoff/pending 2>/dev/null; then open="$$open $$name"; else missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "checks-grade: open, listed in signoff/pending:$$open"; fi; \
	if [ -n "$$missed" ]; then echo "checks-grade: FAIL:$$missed"; exit 1; fi; \
	echo "checks-grade: pass"

# the grade's views and flat timing, whose parasitics the hand-off takes
check-grade-flat: $(STATUS_SRC)/rtl.ok $(KIT_UPDATE)/dont_use.txt
	+@$(GRADE_MAKE) lane-final lane-views top-final top-views
	@$(GRADE_MAKE) -s $(GRADE_CHECK_VARS) check-flat

# picture of the grade's routed top, with its own lanes
doc/img/ars_top_1600_routed.png: $(GRADE_BUILD)/ars_top/final.def flow/top/picture_routed.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(GRADE_BUILD)/ars_lane/views/ars_lane.lef" \
	  IN_DEF=$< OUT_PNG=$@ $(call picture_run,flow/top/picture_routed.tcl,$(GRADE_BUILD)/ars_top/logs/picture_routed.log)
	$(call picture_shrink,$@)

# The committed pin list against release 1.1's routed top, from which it was
# written.
check-grade-pins:
	@test -f $(STATUS_DIR)/final.def || { echo "grade pins: not run, $(STATUS_DIR)/final.def is missing"; exit 1; }
	@mkdir -p $(GRADE_BUILD)
	@python3 flow/pin_list.py --def $(STATUS_DIR)/final.def --source "release 1.1's routed top ($(STATUS_DIR)/final.def)" \
	  --out $(GRADE_BUILD)/pins_release11.csv > /dev/null
	@grep -v '^#' $(GRADE_BUILD)/pins_release11.csv > $(GRADE_BUILD)/pins_release11.rows
	@grep -v '^#' flow/top/pins_release11.csv | diff -q - $(GRADE_BUILD)/pins_release11.rows > /dev/null \
	  && echo "grade pins: flow/top/pins_release11.csv holds release 1.1's $$(grep -vc '^#' flow/top/pins_release11.csv) signal pins" \
	  || { echo "grade pins: FAIL, flow/top/pins_release11.csv differs from $(STATUS_DIR)/final.def"; exit 1; }

.PHONY: check-grade-pins
