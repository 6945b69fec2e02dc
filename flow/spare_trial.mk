# ============================================================================
# spare_trial.mk : release 1.3, trial of the spares in metal
# ============================================================================

# Release 1.1's STRIPS counter and its read terms are rebuilt from spare
# cells on a copy of release 1.3's routed top, swapped in by connections
# alone, routed, timed and judged. The trial is no release and stays out of
# CI. Release 1.3's files are only read, and the trial follows its start
# through a stamp of the database's checksum, so nothing here remakes them.
SPARE_TRIAL_DIR    ?= $(BUILD)/spare_trial
SPARE_TRIAL_DB     ?= $(SPARE_TOP_DIR)/10_final.odb
SPARE_TRIAL_DEF    ?= $(SPARE_TOP_DIR)/final.def
SPARE_TRIAL_LIST   ?= $(SPARE_TOP_DIR)/spares.txt
SPARE_TRIAL_DESIGN ?= designs/ars_top-spare.json
SPARE_TRIAL_CASES  := func_SS func_FF shift_SS shift_FF
SPARE_TRIAL_LIBS    = $(call corner_libs,SS) $(LIB_DIR)/fakeram_256x64.lib $(SPARE_LANE_DIR)/views/ars_lane_SS.lib
SPARE_TRIAL_RUN     = signoff run signoff/ars_top.toml -D variant=trial -D design=$(SPARE_TRIAL_DESIGN) -j $(THREADS)

# The old cells' inputs go to the block's low tie, so that the nets they
# shared with the new cells carry no more load than before. With the old
# cells left on them, the added load cut the worst setup slack at SS from
# 38.3 to 12.1 ps, on an address decode into u_regs.op[2].
SPARE_TRIAL_MAP    ?= --unload

$(SPARE_TRIAL_DIR)/start.sha256: ECO_START = $(SPARE_TRIAL_DB)

.PHONY: spare-trial spare-trial-timing check-trial-except check-trial-map-bad

# ----------------------------------------------------------------------------
# Mapping onto the spares
# ----------------------------------------------------------------------------

# Latest arrival of every net at SS, for the mapper.
$(SPARE_TRIAL_DIR)/arrivals.txt: $(SPARE_TRIAL_DIR)/start.sha256 flow/spare/trial.tcl
	@$(call need_input,spare trial,$(SPARE_LANE_DIR)/views/ars_lane_SS.lib)
	mkdir -p $(SPARE_TRIAL_DIR)/logs $(SPARE_TRIAL_DIR)/reports
	@$(call eco_run,ars_top,top,flow/spare/trial.tcl,arrivals,$(SPARE_TRIAL_DIR),IN_DB=$(SPARE_TRIAL_DB) \
	  TRIAL_STEP=arrivals ARRIVALS=$@.tmp $(SPARE_TOP_LIBS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=/dev/null)
	mv $@.tmp $@

# The rebuilt cone is compared with the old one on random values before
# any routing, and the spares are taken nearest first, block regs first.
$(SPARE_TRIAL_DIR)/swap.txt: $(SPARE_TRIAL_DIR)/arrivals.txt flow/spare/trial.py flow/eco/logic_patch.py
	@$(call need_input,spare trial,$(SPARE_TRIAL_DEF))
	@$(call need_input,spare trial,$(SPARE_TRIAL_LIST))
	python3 flow/spare/trial.py map --def $(SPARE_TRIAL_DEF) --spares $(SPARE_TRIAL_LIST) \
	  --lib $(SPARE_TRIAL_LIBS) --arrivals $< $(SPARE_TRIAL_MAP) --out $@.tmp --used $(SPARE_TRIAL_DIR)/used.txt \
	  --except-out $(SPARE_TRIAL_DIR)/except.txt > $(SPARE_TRIAL_DIR)/reports/map.log \
	  || { tail -20 $(SPARE_TRIAL_DIR)/reports/map.log; exit 1; }
	mv $@.tmp $@
	grep -E '^spare trial:' $(SPARE_TRIAL_DIR)/reports/map.log

$(SPARE_TRIAL_DIR)/used.txt $(SPARE_TRIAL_DIR)/except.txt: $(SPARE_TRIAL_DIR)/swap.txt ;

# A mapped gate given another function must fail the random comparison.
check-trial-map-bad: $(SPARE_TRIAL_DIR)/arrivals.txt
	@mkdir -p $(SPARE_TRIAL_DIR)/bad
	@python3 flow/spare/trial.py map --def $(SPARE_TRIAL_DEF) --spares $(SPARE_TRIAL_LIST) \
	  --lib $(SPARE_TRIAL_LIBS) --arrivals $< --damage --out $(SPARE_TRIAL_DIR)/bad/swap.txt \
	  --used $(SPARE_TRIAL_DIR)/bad/used.txt --except-out $(SPARE_TRIAL_DIR)/bad/except.txt \
	  > $(SPARE_TRIAL_DIR)/bad/map.log; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'outputs of the new cone differ' $(SPARE_TRIAL_DIR)/bad/map.log; then \
	    grep -E 'damaged|differ from' $(SPARE_TRIAL_DIR)/bad/map.log; echo "trial map bad: fails as it must"; \
	  else \
	    tail -5 $(SPARE_TRIAL_DIR)/bad/map.log; echo "trial map bad: FAIL, the damaged cone was not caught (exit $$status)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Swap, routing and layout files
# ----------------------------------------------------------------------------

$(SPARE_TRIAL_DIR)/1_trial.odb: $(SPARE_TRIAL_DIR)/swap.txt flow/spare/trial.tcl flow/top/settings.tcl flow/constraints/ars_top.sdc
	@$(call eco_run,ars_top,top,flow/spare/trial.tcl,1_trial,$(SPARE_TRIAL_DIR),IN_DB=$(SPARE_TRIAL_DB) OUT_DB=$@ \
	  TRIAL_STEP=swap SWAP=$< OUT_DEF=$(SPARE_TRIAL_DIR)/final.def OUT_NETLIST=$(SPARE_TRIAL_DIR)/final.v \
	  $(SPARE_TOP_LIBS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DRC_REPORT=$(SPARE_TRIAL_DIR)/reports/route_drc.rpt)
	cp $(SPARE_TRIAL_DIR)/logs/1_trial.log $(SPARE_TRIAL_DIR)/reports/route.log
	grep -E '^trial' $(SPARE_TRIAL_DIR)/reports/route.log

$(SPARE_TRIAL_DIR)/final.def $(SPARE_TRIAL_DIR)/final.v: $(SPARE_TRIAL_DIR)/1_trial.odb ;

# ----------------------------------------------------------------------------
# Timing against release 1.3
# ----------------------------------------------------------------------------

# Both tops are timed alike, with the update's extraction, at SS and FF in
# both modes, one corner a session. $(1) state, $(2) database, $(3) the file
# that make follows for it, $(4) mode_corner.
define spare_trial_timing
$(SPARE_TRIAL_DIR)/timing/$(1)_$(4).log: $(3) flow/eco/timing.tcl flow/constraints/ars_top.sdc
	@mkdir -p $(SPARE_TRIAL_DIR)/timing/logs
	@$$(call eco_run,ars_top,top,flow/eco/timing.tcl,$(1)_$(4),$(SPARE_TRIAL_DIR)/timing,IN_DB=$(2) STATE=$(1) \
	  ARS_MODE=$(word 1,$(subst _, ,$(4))) CORNER=$(word 2,$(subst _, ,$(4))) \
	  LIB_FILES="$$(call spare_top_libs,$(word 2,$(subst _, ,$(4))))" LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	@cp $(SPARE_TRIAL_DIR)/timing/logs/$(1)_$(4).log $$@
endef

$(foreach case,$(SPARE_TRIAL_CASES),\
  $(eval $(call spare_trial_timing,release13,$(SPARE_TRIAL_DB),$(SPARE_TRIAL_DIR)/start.sha256,$(case))) \
  $(eval $(call spare_trial_timing,trial,$(SPARE_TRIAL_DIR)/1_trial.odb,$(SPARE_TRIAL_DIR)/1_trial.odb,$(case))))

SPARE_TRIAL_TIMING = $(foreach state,release13 trial,$(foreach case,$(SPARE_TRIAL_CASES),$(SPARE_TRIAL_DIR)/timing/$(state)_$(case).log))

spare-trial-timing: $(SPARE_TRIAL_TIMING)

# ----------------------------------------------------------------------------
# Bench and frozen check by the sign-off command
# ----------------------------------------------------------------------------

# The sign-off file names the spare flip-flops that the trial takes, new
# sinks of the clock tree, and must name exactly those of the map.
check-trial-except: $(SPARE_TRIAL_DIR)/except.txt
	@python3 -c 'import sys, tomllib; listed = tomllib.load(open("signoff/ars_top.trial.toml", "rb"))["frozen"]["except"]; \
	  made = open(sys.argv[1]).read().split(); \
	  print("trial except: the sign-off file lists %d names, the map %d, %s" % (len(listed), len(made), "the same" if listed == made else "they DIFFER")); \
	  sys.exit(listed != made)' $<

# The bench runs on the trial's final netlist in the gate-level simulation.
# Each run leaves its report whatever the verdict, and the summary judges it.
$(SPARE_TRIAL_DIR)/bench/report.json: $(SPARE_TRIAL_DIR)/final.def signoff/ars_top.trial.toml $(SPARE_TRIAL_DESIGN)
	-$(SPARE_TRIAL_RUN) --only gatesim --out $(SPARE_TRIAL_DIR)/bench > $(SPARE_TRIAL_DIR)/reports/bench.log 2>&1
	@tail -1 $(SPARE_TRIAL_DIR)/reports/bench.log
	@test -f $@ || { echo "spare trial: the bench left no report"; exit 1; }

$(SPARE_TRIAL_DIR)/frozen/report.json: $(SPARE_TRIAL_DIR)/final.def signoff/ars_top.trial.toml | $(SPARE_TRIAL_DIR)/bench/report.json
	@$(MAKE) -s --no-print-directory check-trial-except
	-$(SPARE_TRIAL_RUN) --only frozen --out $(SPARE_TRIAL_DIR)/frozen > $(SPARE_TRIAL_DIR)/reports/frozen.log 2>&1
	@tail -1 $(SPARE_TRIAL_DIR)/reports/frozen.log
	@test -f $@ || { echo "spare trial: the frozen check left no report"; exit 1; }

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

spare-trial: $(SPARE_TRIAL_TIMING) $(SPARE_TRIAL_DIR)/bench/report.json $(SPARE_TRIAL_DIR)/frozen/report.json
	@python3 flow/spare/trial.py summary --used $(SPARE_TRIAL_DIR)/used.txt --map-log $(SPARE_TRIAL_DIR)/reports/map.log \
	  --route-log $(SPARE_TRIAL_DIR)/reports/route.log \
	  --timing $(SPARE_TRIAL_DIR)/timing --cases $(SPARE_TRIAL_CASES) \
	  --bench $(SPARE_TRIAL_DIR)/bench/report.json --frozen $(SPARE_TRIAL_DIR)/frozen/report.json \
	  > $(SPARE_TRIAL_DIR)/summary.txt; \
	  status=$$?; cat $(SPARE_TRIAL_DIR)/summary.txt; exit $$status
