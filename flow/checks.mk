# ============================================================================
# checks.mk : project checks beyond the sign-off command
# ============================================================================

# Every check reads what the flow has already built and never starts a
# layout or synthesis run, so a missing input fails the check as not run.
# The variables set with ?= below take another input, such as a damaged
# copy that shows the check failing.

CHECKS_DIR   := $(BUILD)/checks
CHECK_LEVELS := ars_lane ars_top
CHECK_NAMES  := slvt forecast scan reset latency flat

# $(1) check name, $(2) input file
need_input = test -f $(2) || { echo "$(1): not run, $(2) is missing"; exit 1; }

# A routed level's DEF once it exists, else the placed one, and the latest
# database after the chains are stitched.
level_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/6_detail_place.def)
level_db  = $(firstword $(wildcard $(foreach stage,10_final 9_detail_route 8_global_route 7_cts,$(BUILD)/$(1)/$(stage).odb)) \
              $(BUILD)/$(1)/6_detail_place.odb)

.PHONY: checks $(foreach name,$(CHECK_NAMES),check-$(name)) \
        $(foreach name,slvt forecast scan reset,$(foreach level,$(CHECK_LEVELS),check-$(name)-$(level)))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

define slvt_check
SLVT_DEF_$(1) ?= $(call level_def,$(1))

check-slvt-$(1):
	@$$(call need_input,slvt $(1),$$(SLVT_DEF_$(1)))
	@mkdir -p $(CHECKS_DIR)/$(1)
	@python3 flow/checks/slvt_share.py --level $(1) --def $$(SLVT_DEF_$(1)) > $(CHECKS_DIR)/$(1)/slvt.txt; \
	  status=$$$$?; tail -n 1 $(CHECKS_DIR)/$(1)/slvt.txt; exit $$$$status
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_check,$(level))))

check-slvt: $(foreach level,$(CHECK_LEVELS),check-slvt-$(level))

# ----------------------------------------------------------------------------
# Late kit update, forecast of the placed and routed levels
# ----------------------------------------------------------------------------

# Each level's placed and routed layout is timed at SS with the update's
# wire capacitance, and its barred instances are counted by cell. The
# figures are a report and gate nothing; the check fails only where a
# report could not be written.
FORECAST_STAGES := placed:6_detail_place routed:10_final

define forecast_check
check-forecast-$(1): $(KIT_UPDATE)/dont_use.txt
	@mkdir -p $(CHECKS_DIR)/$(1)
	@failed=0; \
	for entry in $(FORECAST_STAGES); do \
	  stage=$$$${entry%%:*}; db=$(BUILD)/$(1)/$$$${entry#*:}.odb; \
	  log=$(CHECKS_DIR)/$(1)/forecast_$$$$stage.log; \
	  rm -f $$$$log; \
	  if [ ! -f $$$$db ]; then echo "forecast $(1) $$$$stage: not run, $$$$db is missing"; failed=1; continue; fi; \
	  $$(call layout_env,$(1),$(2)) IN_DB=$$$$db STAGE=$$$$stage KIT_UPDATE=$(KIT_UPDATE) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $$(call router_run,flow/checks/kit_forecast.tcl,$$$$log) > /dev/null \
	  || echo "forecast $(1) $$$$stage: the script stopped"; \
	  grep -E '^forecast .*(barred instances|setup)' $$$$log; \
	  grep -q "^forecast $(1) $$$$stage, update capacitance, barred SLVT at LVT: setup" $$$$log \
	  || { echo "forecast $(1) $$$$stage: FAIL, the report is incomplete"; failed=1; }; \
	done; \
	exit $$$$failed
endef

$(eval $(call forecast_check,ars_lane,lane))
$(eval $(call forecast_check,ars_top,top))

check-forecast: $(foreach level,$(CHECK_LEVELS),check-forecast-$(level))

# ----------------------------------------------------------------------------
# Scan shift of the stitched netlists
# ----------------------------------------------------------------------------

# The cells' models come from the slow Liberty files of every flavor. The
# clock gate, which Liberty leaves without a function, and the SRAMs take
# the bench's own models. At the top the lanes run as their RTL, whose scan
# outputs are tied low, so only the top's own chains are flushed there.
SCAN_CELLS          := $(CHECKS_DIR)/cells/cells.v
ars_lane_SCAN_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv
ars_top_SCAN_MODELS  = $(ars_lane_SCAN_MODELS) tb/models/fakeram_256x64.sv $(ars_lane_RTL)

$(SCAN_CELLS): $(CELL_LIBS)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(CELL_LIBS); write_verilog -noattr $@.tmp" > $(@D)/yosys.log 2>&1 \
	  || { tail -5 $(@D)/yosys.log; exit 1; }
	mv $@.tmp $@

# A netlist given as SCAN_NETLIST_<level> is flushed in place of the one
# written from the stitched database.
define scan_check
SCAN_DB_$(1)      ?= $(call level_db,$(1))
SCAN_NETLIST_$(1) ?= $(CHECKS_DIR)/$(1)/scan_netlist.v
SCAN_DIR_$(1)     ?= $(CHECKS_DIR)/$(1)/scan
SCAN_CHAINS_$(1)  ?= $(BUILD)/$(1)/scan_chains.txt

check-scan-$(1): $(SCAN_CELLS)
	@$$(call need_input,scan $(1),$$(SCAN_CHAINS_$(1)))
	@$$(call need_input,scan $(1),$$(SCAN_DB_$(1)))
	@mkdir -p $(CHECKS_DIR)/$(1) $$(SCAN_DIR_$(1))
	@if [ "$$(SCAN_NETLIST_$(1))" = "$(CHECKS_DIR)/$(1)/scan_netlist.v" ]; then \
	  echo "  netlist of $$(SCAN_DB_$(1))"; \
	  IN_DB=$$(SCAN_DB_$(1)) OUT_NETLIST=$$(SCAN_NETLIST_$(1)) \
	    $$(call router_run,flow/checks/write_netlist.tcl,$(CHECKS_DIR)/$(1)/write_netlist.log) > /dev/null \
	  || { echo "scan $(1): not run, no netlist from the stitched database"; exit 1; }; fi
	@python3 flow/checks/scan_bench.py --level $(1) --chains $$(SCAN_CHAINS_$(1)) \
	  --netlist $$(SCAN_NETLIST_$(1)) --models $(SCAN_CELLS) $$($(1)_SCAN_MODELS) --out $$(SCAN_DIR_$(1)) > /dev/null \
	  || { echo "scan $(1): not run, no bench"; exit 1; }
	@rm -rf $$(SCAN_DIR_$(1))/obj
	@$$(call verilate,--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --x-initial unique --x-assign unique --top-module tb_scan -Mdir $$(SCAN_DIR_$(1))/obj -o tb_scan \
	  $$(SCAN_DIR_$(1))/tb_scan.sv $$(SCAN_DIR_$(1))/physical_cells.v $$(SCAN_NETLIST_$(1)) \
	  $(SCAN_CELLS) $$($(1)_SCAN_MODELS)) > $$(SCAN_DIR_$(1))/build.log 2>&1 \
	  || { grep -m 5 -i error $$(SCAN_DIR_$(1))/build.log; echo "scan $(1): not run, the bench did not build"; exit 1; }
	@$$(SCAN_DIR_$(1))/obj/tb_scan +verilator+rand+reset+2 > $$(SCAN_DIR_$(1))/run.log 2>&1; \
	  grep -m 20 '^scan $(1): chain' $$(SCAN_DIR_$(1))/run.log; \
	  grep '^scan $(1): ' $$(SCAN_DIR_$(1))/run.log | tail -n 1 \
	  || echo "scan $(1): FAIL, no verdict in $$(SCAN_DIR_$(1))/run.log"; \
	  grep -q '^scan $(1): pass' $$(SCAN_DIR_$(1))/run.log
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_check,$(level))))

check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

# ----------------------------------------------------------------------------
# Reset from an all-unknown start, RTL in four states
# ----------------------------------------------------------------------------

ars_lane_RESET_SOURCES = $(RTL_DIR)/ars_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv) $(wildcard $(RTL_DIR)/lane/*.sv)) \
                         tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv \
                         tests/reset/tb_reset_lane.sv
ars_top_RESET_SOURCES  = $(RTL_DIR)/ars_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv) $(wildcard $(RTL_DIR)/lane/*.sv) $(wildcard $(RTL_DIR)/top/*.sv)) \
                         $(sort $(wildcard tb/models/*.sv)) tests/reset/tb_reset_top.sv
ars_lane_RESET_BENCH  := tb_reset_lane
ars_top_RESET_BENCH   := tb_reset_top

define reset_check
check-reset-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@printf '%s\n' $$($(1)_RESET_SOURCES) > $(CHECKS_DIR)/$(1)/reset.f
	@$$(call simulate,$(CHECKS_DIR)/$(1)/reset.f,$$($(1)_RESET_BENCH),1) > $(CHECKS_DIR)/$(1)/reset.log 2>&1; \
	  grep -m 10 'unknown:' $(CHECKS_DIR)/$(1)/reset.log; \
	  grep '^reset $(1): ' $(CHECKS_DIR)/$(1)/reset.log \
	  || echo "reset $(1): FAIL, no verdict in $(CHECKS_DIR)/$(1)/reset.log"; \
	  grep -q '^reset $(1): pass' $(CHECKS_DIR)/$(1)/reset.log
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_check,$(level))))

check-reset: $(foreach level,$(CHECK_LEVELS),check-reset-$(level))

# ----------------------------------------------------------------------------
# Line-buffer read to east edge latency, on the bench's strips run
# ----------------------------------------------------------------------------

# Both runs cross strip boundaries. The second has rows of 896 pixels back
# to back and corrections on every lane.
LATENCY_TESTS := strips extremes

check-latency:
	@mkdir -p $(CHECKS_DIR)/latency
	@printf '%s\n' $(BENCH_SOURCES) tests/latency/ars_latency_check.sv > $(CHECKS_DIR)/latency/latency.f
	@failed=0; \
	for test in $(LATENCY_TESTS); do \
	  log=$(CHECKS_DIR)/latency/$$test.log; \
	  $(call simulate,$(CHECKS_DIR)/latency/latency.f,ars_tb,1) +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  grep -m 10 -E 'lane [0-9], edge|crossed no strip|no pixel left' $$log; \
	  grep -qx 'BENCH PASS' $$log || { echo "latency $$test: FAIL, the bench's run did not pass"; failed=1; }; \
	  grep '^latency: ' $$log | sed "s/^latency:/latency $$test:/" \
	    || { echo "latency $$test: FAIL, no verdict in $$log"; failed=1; }; \
	  grep -q '^latency: pass' $$log || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Route gate of the final layouts
# ----------------------------------------------------------------------------

# The report script reads the final database in both modes, and the verdict
# adds the router's violation report and the routed timing reports. A row
# LEVEL:CHECK or LEVEL:CHECK:ITEM of signoff/pending leaves a failing item
# open, where CHECK is one of constrained, sdc, macros, grid, routing and
# slack. An item that could not be judged fails whatever the list holds.
GATE_PENDING        ?= signoff/pending
ars_lane_GATE_TIMING = $(foreach corner,SS TT FF,$(BUILD)/ars_lane/reports/route_$(corner).log)
ars_top_GATE_TIMING  = $(BUILD)/ars_top/reports/route.log
ars_lane_GATE_SLACK := setup_SS setup_TT setup_FF hold_SS hold_TT hold_FF
ars_top_GATE_SLACK  := setup_SS hold_SS hold_FF

define route_gate
GATE_DB_$(1)     ?= $(BUILD)/$(1)/10_final.odb
GATE_SDC_$(1)    ?= flow/constraints/$(1).sdc
GATE_DRC_$(1)    ?= $(BUILD)/$(1)/reports/route_drc.rpt
GATE_TIMING_$(1) ?= $$($(1)_GATE_TIMING)
GATE_DIR_$(1)    ?= $(CHECKS_DIR)/$(1)/gate

gate-$(2):
	@$$(call need_input,route gate $(1),$$(GATE_DB_$(1)))
	@mkdir -p $$(GATE_DIR_$(1))
	@for mode in func shift; do \
	  rm -f $$(GATE_DIR_$(1))/$$$$mode.log; \
	  $$(call layout_env,$(1),$(2)) ARS_MODE=$$$$mode SDC=$$(GATE_SDC_$(1)) IN_DB=$$(GATE_DB_$(1)) \
	    $$(call router_run,flow/checks/route_gate.tcl,$$(GATE_DIR_$(1))/$$$$mode.log) > /dev/null \
	  || echo "  the report script stopped in mode $$$$mode"; \
	done
	@python3 flow/checks/route_gate.py --level $(1) \
	  --func-log $$(GATE_DIR_$(1))/func.log --shift-log $$(GATE_DIR_$(1))/shift.log \
	  --timing $$(GATE_TIMING_$(1)) --slack $$($(1)_GATE_SLACK) --drc $$(GATE_DRC_$(1)) \
	  --database $$(GATE_DB_$(1)) --pending $$(GATE_PENDING) > $$(GATE_DIR_$(1))/verdict.txt; \
	  status=$$$$?; cat $$(GATE_DIR_$(1))/verdict.txt; exit $$$$status
endef

$(eval $(call route_gate,ars_lane,lane))
$(eval $(call route_gate,ars_top,top))

.PHONY: gate-lane gate-top

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# Each level's final database is extracted, then the top's final netlist is
# linked to the lane's and timed with the top's constraints, every lane
# reading the lane's parasitics. The lane alone, with its own constraints,
# gives the hold inside a lane to compare against. Each mode and corner runs
# in a session of its own.
FLAT_DIR              ?= $(BUILD)/flat
FLAT_SDC              ?= flow/constraints/ars_top.sdc
FLAT_RULES            ?= $(PLATFORM_DIR)/rcx_patterns.rules
FLAT_LANES            := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_SESSIONS         := func:SS func:FF shift:SS shift:FF
# more than a lane has hold endpoints, so that every one is listed
FLAT_ENDPOINTS        := 50000
FLAT_SRAM_LIBS        =  $(ars_lane_MACRO_LIBS) $(LIB_DIR)/fakeram_256x64.lib
FLAT_DB_ars_lane      ?= $(BUILD)/ars_lane/10_final.odb
FLAT_DB_ars_top       ?= $(BUILD)/ars_top/10_final.odb
FLAT_NETLIST_ars_lane ?= $(BUILD)/ars_lane/final.v
FLAT_NETLIST_ars_top  ?= $(BUILD)/ars_top/final.v

# $(1) label, $(2) level, $(3) mode, $(4) corner, $(5) constraints,
# $(6) netlists, $(7) lanes' parasitics, $(8) patterns of the inside
flat_session = rm -f $(FLAT_DIR)/$(1)_$(3)_$(4).log; \
  CORNER=$(4) ARS_MODE=$(3) LABEL=$(1) LEVEL=$(2) SDC=$(5) NETLISTS="$(6)" \
  LIB_FILES="$(call corner_libs,$(4)) $(FLAT_SRAM_LIBS)" \
  SPEF=$(FLAT_DIR)/$(2)_$(4).spef BLOCK_SPEF="$(7)" INSIDE="$(8)" ENDPOINTS=$(FLAT_ENDPOINTS) \
  $(call router_run,flow/checks/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(3)_$(4).log) > /dev/null \
  || echo "  the flat timing script stopped in $(1) $(3) $(4)"

flat_lanes = $(foreach lane,$(FLAT_LANES),$(lane) $(FLAT_DIR)/ars_lane_$(1).spef)

check-flat:
	@started=$$(date +%s); \
	for input in $(FLAT_DB_ars_lane) $(FLAT_DB_ars_top) $(FLAT_NETLIST_ars_lane) $(FLAT_NETLIST_ars_top) $(FLAT_SDC) $(FLAT_RULES); do \
	  $(call need_input,flat timing,$$input); \
	done; \
	mkdir -p $(FLAT_DIR); \
	rm -f $(FLAT_DIR)/*.spef; \
	for level in ars_lane ars_top; do \
	  case $$level in ars_lane) db=$(FLAT_DB_ars_lane);; *) db=$(FLAT_DB_ars_top);; esac; \
	  IN_DB=$$db RC_RULES=$(FLAT_RULES) OUT_SPEF="$(FLAT_DIR)/$${level}_SS.spef $(FLAT_DIR)/$${level}_FF.spef" \
	    $(call router_run,flow/checks/flat_spef.tcl,$(FLAT_DIR)/spef_$$level.log) > /dev/null \
	  || echo "  extraction of $$level stopped"; \
	done; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,lane,ars_lane,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),flow/constraints/ars_lane.sdc,$(FLAT_NETLIST_ars_lane),,*);) \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,flat,ars_top,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(FLAT_SDC),$(FLAT_NETLIST_ars_lane) $(FLAT_NETLIST_ars_top),$(call flat_lanes,$(word 2,$(subst :, ,$(session)))),$(foreach lane,$(FLAT_LANES),$(lane)/*));) \
	python3 flow/checks/flat_timing.py --dir $(FLAT_DIR) --sessions $(FLAT_SESSIONS) > $(FLAT_DIR)/verdict.txt; \
	status=$$?; cat $(FLAT_DIR)/verdict.txt; \
	echo "flat timing: wall time $$(( $$(date +%s) - started )) s"; \
	exit $$status

# ----------------------------------------------------------------------------
# All checks, each with its wall time
# ----------------------------------------------------------------------------

# A check that misses fails the target unless signoff/pending lists it under
# its own key (check-NAME, with no colon) with its figure and cause.

checks:
	@failed=""; \
	for name in $(foreach name,slvt forecast scan reset,$(foreach level,$(CHECK_LEVELS),$(name)-$(level))) latency flat; do \
	  started=$$(date +%s.%N); \
	  $(MAKE) -s --no-print-directory check-$$name || failed="$$failed $$name"; \
	  printf '  %-22s %6.1f s\n' check-$$name $$(echo "$$(date +%s.%N) - $$started" | bc); \
	done; \
	open=""; missed=""; \
	for name in $$failed; do \
	  if grep -q "^check-$$name[[:space:]]" signoff/pending 2>/dev/null; then open="$$open $$name"; else missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "checks: open, listed in signoff/pending:$$open"; fi; \
	if [ -n "$$missed" ]; then echo "checks: FAIL:$$missed"; exit 1; fi; \
	echo "checks: pass"

# ----------------------------------------------------------------------------
# Setup slack of each lane stage from the line-buffer read to the output
# ----------------------------------------------------------------------------

# A report for the run records, at placement and after routing, at SS. It
# fails only where a stage's line is missing.
STAGE_SLACK_STAGES := placed:6_detail_place routed:10_final

stage-slack:
	@mkdir -p $(CHECKS_DIR)/ars_lane
	@failed=0; \
	for entry in $(STAGE_SLACK_STAGES); do \
	  stage=$${entry%%:*}; db=$(BUILD)/ars_lane/$${entry#*:}.odb; \
	  log=$(CHECKS_DIR)/ars_lane/stage_slack_$$stage.log; \
	  rm -f $$log; \
	  if [ ! -f $$db ]; then echo "stage slack $$stage: not run, $$db is missing"; failed=1; continue; fi; \
	  $(call layout_env,ars_lane,lane) IN_DB=$$db STAGE=$$stage \
	    $(call router_run,flow/checks/stage_slack.tcl,$$log) > /dev/null \
	  || echo "stage slack $$stage: the script stopped"; \
	  echo "stage slack, $$stage:"; grep -E '^stage slack: edge' $$log | sed 's/^stage slack: /  /'; \
	  test $$(grep -cE '^stage slack: edge +[0-9]+, +[0-9]+ registers, worst' $$log) -eq 12 \
	  || { echo "stage slack $$stage: FAIL, the report is incomplete"; failed=1; }; \
	done; \
	exit $$failed

.PHONY: stage-slack
