# ============================================================================
# release.mk : whole sign-off and the hand-off views of both levels
# ============================================================================

HANDOFF := $(BUILD)/handoff

.PHONY: signoff signoff-history signoff-lane signoff-top signoff-eco-lane signoff-eco-top signoff-status signoff-grade-lane \
        signoff-grade-top signoff-spare-lane signoff-spare-top signoff-fix-lane signoff-fix-top signoff-span-lane \
        signoff-span-top signoff-grade-fix-lane signoff-grade-fix-top project-checks history-checks handoff handoff-history feed-points

# Each level and release is rebuilt from its committed scripts, then judged
# whole. A top's run reads its lane's verdict on the same layout, so it
# waits for that lane's run. Otherwise the runs are independent, and a
# parallel make (-j4) judges the lane and its ECO side by side, then two
# tops at a time. SIGNOFF_ARGS takes --record for a run whose figures become
# the record, or --release for the release bars, which compare the figures
# with the record and so never run with it. The project's own checks and
# the timing reports of the ECO follow, each run even when one before it
# fails.
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=

signoff-lane: lane-final lane-views lane-report check-lane
	signoff run signoff/ars_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# A top's run holds up to 14 GB. Two of them beside the lane runs and the
# layout builds ran out of memory here, so the top-level runs start once
# every lane run and the layouts of releases 1.3 and 1.4 are done.
TOPS_AFTER = signoff-grade-lane signoff-spare-lane signoff-fix-lane spare-top fix-top

signoff-top: signoff-lane top-final check-top $(TOPS_AFTER)
	signoff run signoff/ars_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The ECO release starts from the frozen release's databases and is judged
# under its own name.
signoff-eco-lane: eco-lane
	signoff run signoff/ars_lane.toml -D variant=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco-top: signoff-eco-lane eco-top $(TOPS_AFTER)
	signoff run signoff/ars_top.toml -D variant=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Release 1.1 starts from the ECO release's top and reads the patched RTL
# and bench. A top's run holds about 13 GB, and three at once ran out of
# memory here, so release 1.1 waits for the frozen top's run.
signoff-status: signoff-eco-lane signoff-top status status-src check-status-except
	signoff run signoff/ars_top.toml -D variant=status -D design=$(STATUS_DESIGN) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Release 1.2 is built anew under build/grade. Its top's [frozen] table
# starts from release 1.1's top, and its run waits for the ECO release's
# top, so that two top-level runs go at once at most. Each grade run writes
# its exit status, and make signoff judges them at the end, so that every
# project check runs even when one of them fails.
GRADE_EXIT = $(BUILD)/signoff/grade-exit

# One make of the grade's build builds each level, because several at once
# would build the same stages side by side.
signoff-grade-lane: $(STATUS_SRC)/rtl.ok $(GRADE_SRC)/tb.ok $(KIT_UPDATE)/dont_use.txt
	+$(GRADE_MAKE) lane-final lane-views lane-report
	mkdir -p $(GRADE_EXIT)
	signoff run signoff/ars_lane_1600.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(GRADE_EXIT)/ars_lane_1600

signoff-grade-top: signoff-grade-lane signoff-eco-top status
	+$(GRADE_MAKE) top-final
	mkdir -p $(GRADE_EXIT)
	signoff run signoff/ars_top_1600.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(GRADE_EXIT)/ars_top_1600

# Release 1.3 starts from the ECO release's lane and release 1.1's top, and
# its top's run waits for release 1.1's, so that two top-level runs go
# at once at most.
signoff-spare-lane: signoff-eco-lane spare-lane
	signoff run signoff/ars_lane.toml -D variant=spare -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-spare-top: signoff-spare-lane signoff-status spare-top spare-src check-spare-except
	signoff run signoff/ars_top.toml -D variant=spare -D design=designs/ars_top-spare.json -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Release 1.4 starts from release 1.3's databases and reads its own
# patched RTL and bench. Its top's run waits for release 1.3's.
signoff-fix-lane: signoff-spare-lane fix-lane fix-src $(FIX_LANE_SYNTH_DIR)/synth.v
	signoff run signoff/ars_lane.toml -D variant=fix -D design=designs/ars_lane-fix.json -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-fix-top: signoff-fix-lane signoff-spare-top fix-top fix-src
	signoff run signoff/ars_top.toml -D variant=fix -D design=designs/ars_top-fix.json -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

history-checks: signoff-top signoff-eco-top signoff-status signoff-grade-top signoff-spare-top signoff-fix-top
	@failed=""; \
	for target in gate-lane gate-top equiv-lane-final equiv-top-final feed-points checks \
	              equiv-eco-lane equiv-eco-top checks-eco eco-timing \
	              equiv-status checks-status status-timing checks-grade grade-bench grade-variants check-grade-pins \
	              checks-spare checks-fix; do \
	  $(MAKE) -s --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: project checks failed:$$failed"; exit 1; fi

# Every release before 1.5 and 1.6, as judged up to release 1.4. Each of
# them carries at least one fault that releases 1.5 and 1.6 mend.
signoff-history: signoff-top signoff-eco-top signoff-status signoff-grade-top signoff-spare-top signoff-fix-top history-checks
	@failed=""; \
	for name in ars_lane_1600 ars_top_1600; do \
	  status=$$(cat $(GRADE_EXIT)/$$name 2>/dev/null || echo "not run"); \
	  [ "$$status" = 0 ] || failed="$$failed $$name (exit $$status)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.2 not signed off:$$failed"; exit 1; fi
	@echo "signoff: releases 1.0 (frozen and ECO), 1.1, 1.2, 1.3 and 1.4 at every level and every project check passed"

# ----------------------------------------------------------------------------
# Releases 1.5 and 1.6
# ----------------------------------------------------------------------------

# make signoff judges the releases in use: release 1.5, the 1.45 GHz part
# rebuilt through every ECO from the frozen layout, and release 1.6, the
# 1.6 GHz grade laid out anew. The two lane runs go first, then the two
# top-level runs, once both lane runs are done.
CURRENT_TOPS_AFTER = signoff-span-lane signoff-grade-fix-lane span-top

signoff-span-lane: span-lane span-src $(SPAN_LANE_SYNTH_DIR)/synth.v
	signoff run signoff/ars_lane.toml -D variant=span -D design=designs/ars_lane-span.json -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-span-top: signoff-span-lane span-top span-src $(CURRENT_TOPS_AFTER)
	signoff run signoff/ars_top.toml -D variant=span -D design=designs/ars_top-span.json -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# One make of release 1.6's build builds each level, because several at
# once would build the same stages side by side. Each run writes its exit
# status, and make signoff judges them at the end, so that every project
# check runs even when one of them fails.
GRADE_FIX_EXIT = $(BUILD)/signoff/grade-fix-exit

signoff-grade-fix-lane: $(GRADE_FIX_SRC)/rtl.ok $(GRADE_FIX_SRC)/tb.ok $(KIT_UPDATE)/dont_use.txt
	+$(GRADE_FIX_MAKE) lane-final lane-views lane-report
	mkdir -p $(GRADE_FIX_EXIT)
	signoff run signoff/ars_lane_1600.toml -D variant=fix -D design=designs/ars_lane_1600-fix.json -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	  echo $$? > $(GRADE_FIX_EXIT)/ars_lane_1600-fix

signoff-grade-fix-top: signoff-grade-fix-lane $(CURRENT_TOPS_AFTER) status
	+$(GRADE_FIX_MAKE) top-final top-views
	mkdir -p $(GRADE_FIX_EXIT)
	signoff run signoff/ars_top_1600.fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(GRADE_FIX_EXIT)/ars_top_1600-fix

project-checks: signoff-span-top signoff-grade-fix-top
	@failed=""; \
	for target in feed-points checks-span checks-grade-fix grade-fix-bench grade-fix-variants check-grade-pins \
	              grade-fix-units grade-fix-units-old grade-fix-bench-old; do \
	  $(MAKE) -s --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: project checks failed:$$failed"; exit 1; fi

signoff: signoff-span-top signoff-grade-fix-top project-checks
	@failed=""; \
	for name in ars_lane_1600-fix ars_top_1600-fix; do \
	  status=$$(cat $(GRADE_FIX_EXIT)/$$name 2>/dev/null || echo "not run"); \
	  [ "$$status" = 0 ] || failed="$$failed $$name (exit $$status)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.6 not signed off:$$failed"; exit 1; fi
	@echo "signoff: releases 1.5 and 1.6 at every level and every project check passed"

# feed points of the top's sign-off file against its power grid
feed-points:
	python3 flow/feed_points.py --check --points $(BUILD)/ars_top/feed_points.csv --config signoff/ars_top.common.toml

# Hand-off views of every release: GDS, abstract LEF, Liberty at SS, TT and
# FF, netlist, parasitics at SS and FF, and constraints by mode. The
# parasitics are the extraction that each release's flat timing check
# writes, the ECO's with the update's rules. Each mode's constraints are the
# level's SDC with its mode set ahead of it.
# $(1) release folder, $(2) level, $(3) layout folder, $(4) flat folder,
# $(5) further lines ahead of the constraints
handoff_level = mkdir -p $(HANDOFF)/$(1)/$(2) && \
  cp $(3)/final.gds $(3)/final.v $(3)/views/$(2).lef $(3)/views/$(2)_SS.lib $(3)/views/$(2)_TT.lib \
     $(3)/views/$(2)_FF.lib $(4)/$(2)_SS.spef $(4)/$(2)_FF.spef $(HANDOFF)/$(1)/$(2)/ && \
  for mode in func shift; do \
    { echo "set ::env(ARS_MODE) $$mode"; $(5) cat flow/constraints/$(2).sdc; } > $(HANDOFF)/$(1)/$(2)/$(2)_$$mode.sdc; \
  done

# Release 1.1 changes only the top, so its hand-off holds the top's views,
# and its lanes are release 1.0's ECO lanes. Releases 1.3 and 1.4 hand off
# both levels with release 1.1's constraints. Release 1.2 hands off both
# levels, its constraints with the grade's period and lane split.
GRADE_SDC_HEAD = echo "set ::env(ARS_CLK_PERIOD) 625"; echo "set ::env(ARS_LANE_OUTSIDE) $(GRADE_LANE_OUTSIDE)";
handoff-history: lane-final lane-views top-final top-views check-flat eco-lane eco-top check-eco-flat status status-views check-status-flat \
         check-grade-flat spare check-spare-flat fix check-fix-flat
	rm -rf $(HANDOFF)
	$(call handoff_level,frozen,ars_lane,$(BUILD)/ars_lane,$(BUILD)/flat)
	$(call handoff_level,frozen,ars_top,$(BUILD)/ars_top,$(BUILD)/flat)
	$(call handoff_level,eco,ars_lane,$(ECO_LANE_DIR),$(BUILD)/flat-eco)
	$(call handoff_level,eco,ars_top,$(ECO_TOP_DIR),$(BUILD)/flat-eco)
	$(call handoff_level,release11,ars_top,$(STATUS_DIR),$(BUILD)/flat-status)
	$(call handoff_level,release12,ars_lane,$(GRADE_BUILD)/ars_lane,$(GRADE_BUILD)/flat,$(GRADE_SDC_HEAD))
	$(call handoff_level,release12,ars_top,$(GRADE_BUILD)/ars_top,$(GRADE_BUILD)/flat,$(GRADE_SDC_HEAD))
	$(call handoff_level,release13,ars_lane,$(SPARE_LANE_DIR),$(BUILD)/flat-spare)
	$(call handoff_level,release13,ars_top,$(SPARE_TOP_DIR),$(BUILD)/flat-spare)
	$(call handoff_level,release14,ars_lane,$(FIX_LANE_DIR),$(BUILD)/flat-fix)
	$(call handoff_level,release14,ars_top,$(FIX_TOP_DIR),$(BUILD)/flat-fix)
	ls -l $(HANDOFF)/*/*

# Releases 1.5 and 1.6, the releases in use, each with both levels.
# Release 1.5 keeps release 1.1's constraints, and release 1.6 has the
# grade's period and lane split.
handoff: span check-span-flat check-grade-fix-flat
	rm -rf $(HANDOFF)
	$(call handoff_level,release15,ars_lane,$(SPAN_LANE_DIR),$(BUILD)/flat-span)
	$(call handoff_level,release15,ars_top,$(SPAN_TOP_DIR),$(BUILD)/flat-span)
	$(call handoff_level,release16,ars_lane,$(GRADE_FIX_BUILD)/ars_lane,$(GRADE_FIX_BUILD)/flat,$(GRADE_SDC_HEAD))
	$(call handoff_level,release16,ars_top,$(GRADE_FIX_BUILD)/ars_top,$(GRADE_FIX_BUILD)/flat,$(GRADE_SDC_HEAD))
	ls -l $(HANDOFF)/*/*
