# ============================================================================
# release.mk : whole sign-off and the hand-off views of both levels
# ============================================================================

HANDOFF := $(BUILD)/handoff

.PHONY: signoff signoff-lane signoff-top signoff-eco-lane signoff-eco-top handoff feed-points

# Each level is rebuilt from its committed scripts, then judged whole. The
# lane runs first, because the top's run reads the lane's verdict on the
# same layout. SIGNOFF_ARGS takes --record for a run whose figures become
# the record, or --release for the release bars, which compare the figures
# with the record and so never run with it. The project's own checks
# and the ECO report's timing before repair follow, each run even when one
# before it fails.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

signoff-lane: lane-final lane-views lane-report check-lane
	signoff run signoff/ars_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: signoff-lane top-final check-top
	signoff run signoff/ars_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The ECO release starts from the frozen release's databases once both
# are judged, lane first, and is judged under its own name.
signoff-eco-lane: signoff-top
	$(MAKE) -s eco-lane
	signoff run signoff/ars_lane.toml -D variant=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco-top: signoff-eco-lane
	$(MAKE) -s eco-top
	signoff run signoff/ars_top.toml -D variant=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff: signoff-eco-top
	@failed=""; \
	for target in gate-lane gate-top equiv-lane-final equiv-top-final feed-points checks \
	              equiv-eco-lane equiv-eco-top checks-eco eco-timing; do \
	  $(MAKE) -s --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: project checks failed:$$failed"; exit 1; fi; \
	echo "signoff: both releases at both levels and every project check passed"

# feed points of the top's sign-off file against its power grid
feed-points:
	python3 flow/feed_points.py --check --points $(BUILD)/ars_top/feed_points.csv --config signoff/ars_top.toml

# Hand-off views of both releases: GDS, abstract LEF, Liberty at SS, TT and
# FF, netlist, parasitics at SS and FF, and constraints by mode. The
# parasitics are the extraction that each release's flat timing check
# writes, the ECO's with the update's rules. Each mode's constraints are the
# level's SDC with its mode set ahead of it.
# $(1) release folder, $(2) level, $(3) layout folder, $(4) flat folder
handoff_level = mkdir -p $(HANDOFF)/$(1)/$(2) && \
  cp $(3)/final.gds $(3)/final.v $(3)/views/$(2).lef $(3)/views/$(2)_SS.lib $(3)/views/$(2)_TT.lib \
     $(3)/views/$(2)_FF.lib $(4)/$(2)_SS.spef $(4)/$(2)_FF.spef $(HANDOFF)/$(1)/$(2)/ && \
  for mode in func shift; do \
    { echo "set ::env(ARS_MODE) $$mode"; cat flow/constraints/$(2).sdc; } > $(HANDOFF)/$(1)/$(2)/$(2)_$$mode.sdc; \
  done

handoff: lane-final lane-views top-final top-views check-flat eco-lane eco-top check-eco-flat
	rm -rf $(HANDOFF)
	$(call handoff_level,frozen,ars_lane,$(BUILD)/ars_lane,$(BUILD)/flat)
	$(call handoff_level,frozen,ars_top,$(BUILD)/ars_top,$(BUILD)/flat)
	$(call handoff_level,eco,ars_lane,$(ECO_LANE_DIR),$(BUILD)/flat-eco)
	$(call handoff_level,eco,ars_top,$(ECO_TOP_DIR),$(BUILD)/flat-eco)
	ls -l $(HANDOFF)/*/*
