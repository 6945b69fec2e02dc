# ============================================================================
# release.mk : whole sign-off and the hand-off views of both levels
# ============================================================================

HANDOFF := $(BUILD)/handoff

.PHONY: signoff signoff-lane signoff-top handoff feed-points

# Each level is rebuilt from its committed scripts, then judged whole. The
# lane runs first, because the top's run reads the lane's verdict on the
# same layout. SIGNOFF_ARGS takes --record for a run whose figures become
# the record. The project's own checks follow, each run even when one
# before it fails.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

signoff-lane: lane-final lane-views lane-report check-lane
	signoff run signoff/ars_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: signoff-lane top-final check-top
	signoff run signoff/ars_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff: signoff-top
	@failed=""; \
	for target in gate-lane gate-top equiv-lane-final equiv-top-final feed-points checks; do \
	  $(MAKE) -s --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: project checks failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every project check passed"

# feed points of the top's sign-off file against its power grid
feed-points:
	python3 flow/feed_points.py --check --points $(BUILD)/ars_top/feed_points.csv --config signoff/ars_top.toml

# Hand-off views: GDS, LEF, Liberty, netlist, parasitics and constraints of
# each level. The parasitics are the extraction that the flat timing check
# writes, at SS and FF.
handoff: lane-final lane-views top-final top-views check-flat
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ars_lane $(HANDOFF)/ars_top
	cp $(BUILD)/ars_lane/final.gds $(BUILD)/ars_lane/final.v $(BUILD)/ars_lane/views/ars_lane.lef \
	   $(BUILD)/ars_lane/views/ars_lane_SS.lib $(BUILD)/ars_lane/views/ars_lane_TT.lib \
	   $(BUILD)/ars_lane/views/ars_lane_FF.lib $(BUILD)/flat/ars_lane_SS.spef $(BUILD)/flat/ars_lane_FF.spef \
	   flow/constraints/ars_lane.sdc $(HANDOFF)/ars_lane/
	cp $(BUILD)/ars_top/final.gds $(BUILD)/ars_top/final.v $(BUILD)/ars_top/views/ars_top.lef \
	   $(BUILD)/ars_top/views/ars_top_SS.lib $(BUILD)/ars_top/views/ars_top_TT.lib \
	   $(BUILD)/ars_top/views/ars_top_FF.lib $(BUILD)/flat/ars_top_SS.spef $(BUILD)/flat/ars_top_FF.spef \
	   flow/constraints/ars_top.sdc $(HANDOFF)/ars_top/
	ls -l $(HANDOFF)/*
