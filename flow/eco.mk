# ============================================================================
# eco.mk : kit-update ECO of both levels and its checks
# ============================================================================

# The ECO starts from each level's frozen final database, which it leaves
# as it is, and writes its own folder. Every stage and view of the ECO
# reads the update's layer RC and extraction rules.
ECO_HOOKS    := tools/eco_hooks.tcl
ECO_LANE_DIR  = $(BUILD)/ars_lane_eco
ECO_TOP_DIR   = $(BUILD)/ars_top_eco
ECO_RC        = LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl RC_RULES=$(KIT_UPDATE)/rcx_patterns.rules
ECO_INPUTS    = flow/eco/settings.tcl flow/eco/replace.tcl $(ECO_HOOKS) $(KIT_UPDATE)/replacements.tcl

# The frozen databases come from the frozen build and are never rebuilt
# here, so each ECO follows its start through a stamp of its checksum.
ECO_LANE_START ?= $(LANE_DIR)/10_final.odb
ECO_TOP_START  ?= $(TOP_DIR)/10_final.odb

%/start.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) > $@.tmp || { rm -f $@.tmp; echo "eco: not run, $(ECO_START) is missing"; exit 1; }
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(ECO_LANE_DIR)/start.sha256: ECO_START = $(ECO_LANE_START)
$(ECO_TOP_DIR)/start.sha256: ECO_START = $(ECO_TOP_START)

# In a parallel build the stamp waits for its database.
$(ECO_LANE_DIR)/start.sha256: $(ECO_LANE_START)
$(ECO_TOP_DIR)/start.sha256: $(ECO_TOP_START)

.PHONY: FORCE
FORCE:

# $(1) level, $(2) script folder, $(3) script, $(4) log name, $(5) output
# folder, $(6) further variables
eco_run = echo "eco $(1): $(4)"; \
          $(call layout_env,$(1),$(2)) $(ECO_RC) $(6) \
          $(call router_run,$(3),$(5)/logs/$(4).log) > /dev/null \
          || { tail -30 $(5)/logs/$(4).log; exit 1; }

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# replacement and repair in one session with the three corners
$(ECO_LANE_DIR)/1_eco.odb: $(ECO_LANE_DIR)/start.sha256 flow/eco/lane.tcl $(ECO_INPUTS) $(LANE_TIMING) flow/lane/eco.tcl
	mkdir -p $(ECO_LANE_DIR)/logs $(ECO_LANE_DIR)/reports
	@$(call eco_run,ars_lane,lane,flow/eco/lane.tcl,1_eco,$(ECO_LANE_DIR),IN_DB=$(ECO_LANE_START) OUT_DB=$@ \
	  REPLACED_DB=$(ECO_LANE_DIR)/1_replaced.odb \
	  $(LANE_CORNERS) ECO_HOOKS=$(ECO_HOOKS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) KIT_UPDATE=$(KIT_UPDATE) \
	  DRC_REPORT=$(ECO_LANE_DIR)/reports/route_drc.rpt)
	cp $(ECO_LANE_DIR)/logs/1_eco.log $(ECO_LANE_DIR)/reports/eco.log
	grep -E '^eco (frozen|replaced|first repair|repaired|repair):' $(ECO_LANE_DIR)/reports/eco.log

$(ECO_LANE_DIR)/1_replaced.odb: $(ECO_LANE_DIR)/1_eco.odb ;

# hold at the fast and typical corners, each in a session of its own
define eco_lane_hold
$(ECO_LANE_DIR)/$(1)_hold_$(2).odb: $(3) flow/eco/hold_corner.tcl $(ECO_INPUTS) $(LANE_TIMING)
	@$$(call eco_run,ars_lane,lane,flow/eco/hold_corner.tcl,$(1)_hold_$(2),$(ECO_LANE_DIR),IN_DB=$$< OUT_DB=$$@ CORNER=$(2) \
	  LIB_FILES="$$(call corner_libs,$(2)) $$(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS) KIT_UPDATE=$(KIT_UPDATE) \
	  DRC_REPORT=$(ECO_LANE_DIR)/reports/route_drc.rpt)
	grep -E '^eco hold' $(ECO_LANE_DIR)/logs/$(1)_hold_$(2).log
endef

$(eval $(call eco_lane_hold,2,FF,$(ECO_LANE_DIR)/1_eco.odb))
$(eval $(call eco_lane_hold,3,TT,$(ECO_LANE_DIR)/2_hold_FF.odb))

# setup at SS once more, after the hold buffers
$(ECO_LANE_DIR)/4_setup_SS.odb: $(ECO_LANE_DIR)/3_hold_TT.odb flow/eco/setup_corner.tcl $(ECO_INPUTS) $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/eco/setup_corner.tcl,4_setup_SS,$(ECO_LANE_DIR),IN_DB=$< OUT_DB=$@ CORNER=SS \
	  LIB_FILES="$(call corner_libs,SS) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
	  KIT_UPDATE=$(KIT_UPDATE) DRC_REPORT=$(ECO_LANE_DIR)/reports/route_drc.rpt)
	grep -E '^eco setup' $(ECO_LANE_DIR)/logs/4_setup_SS.log

# fill and layout files, by the frozen lane's own final stage
$(ECO_LANE_DIR)/10_final.odb: $(ECO_LANE_DIR)/4_setup_SS.odb flow/lane/final.tcl flow/lane/settings.tcl
	@$(call eco_run,ars_lane,lane,flow/lane/final.tcl,10_final,$(ECO_LANE_DIR),IN_DB=$< OUT_DB=$@ \
	  OUT_DEF=$(ECO_LANE_DIR)/final.def OUT_NETLIST=$(ECO_LANE_DIR)/final.v)

$(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.v: $(ECO_LANE_DIR)/10_final.odb ;

# what the ECO changed against the frozen lane
$(ECO_LANE_DIR)/reports/compare.txt: $(ECO_LANE_DIR)/final.def flow/eco/compare.py
	@$(call need_input,eco compare,$(LANE_DIR)/final.def)
	python3 flow/eco/compare.py --start $(LANE_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

$(ECO_LANE_DIR)/final.gds: $(ECO_LANE_DIR)/final.def flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_lane --lef $(ars_lane_LEFS) --gds $(LANE_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO_LANE_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(ECO_LANE_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(ECO_LANE_DIR)/logs/stream_gds.log

$(ECO_LANE_DIR)/views/ars_lane.lef: $(ECO_LANE_DIR)/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/abstract.tcl,abstract,$(ECO_LANE_DIR),IN_DB=$< OUT_LEF=$@)

# timing views, one corner a session
$(ECO_LANE_DIR)/views/ars_lane_%.lib: $(ECO_LANE_DIR)/10_final.odb flow/lane/views.tcl flow/constraints/ars_lane.sdc $(LANE_HOOKS)
	mkdir -p $(@D)
	@$(call eco_run,ars_lane,lane,flow/lane/views.tcl,views_$*,$(ECO_LANE_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))

# routed timing at each corner in func, and at SS in shift
$(ECO_LANE_DIR)/reports/route_%.log: $(ECO_LANE_DIR)/10_final.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_route_$*,$(ECO_LANE_DIR),IN_DB=$< CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(ECO_LANE_DIR)/logs/report_route_$*.log $@
	grep -E '^final:' $@

$(ECO_LANE_DIR)/reports/shift_SS.log: $(ECO_LANE_DIR)/10_final.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call eco_run,ars_lane,lane,flow/lane/report_route.tcl,report_shift_SS,$(ECO_LANE_DIR),IN_DB=$< CORNER=SS \
	  ARS_MODE=shift LIB_FILES="$(call corner_libs,SS) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(ECO_LANE_DIR)/logs/report_shift_SS.log $@
	grep -E '^final:' $@ | sed 's/^final:/shift:/'

.PHONY: eco-lane eco-lane-views eco-lane-report

eco-lane: $(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.gds eco-lane-views eco-lane-report $(ECO_LANE_DIR)/reports/compare.txt
eco-lane-views: $(ECO_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(ECO_LANE_DIR)/views/ars_lane_$(corner).lib)
eco-lane-report: $(foreach corner,SS TT FF,$(ECO_LANE_DIR)/reports/route_$(corner).log) $(ECO_LANE_DIR)/reports/shift_SS.log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top reads the lane's ECO views and GDS, and the frozen lane's abstract
# stays in its database, since the lane's ECO keeps pins and outline (the
# two abstracts are compared first).
eco_top_libs = $(call corner_libs,$(1)) $(LIB_DIR)/fakeram_256x64.lib $(ECO_LANE_DIR)/views/ars_lane_$(1).lib
ECO_TOP_LIBS = LIB_FILES="$(call eco_top_libs,SS)" TYPICAL_LIB_FILES="$(call eco_top_libs,TT)" \
               FAST_LIB_FILES="$(call eco_top_libs,FF)"
ECO_TOP_VIEWS = $(ECO_LANE_DIR)/views/ars_lane.lef $(foreach corner,SS TT FF,$(ECO_LANE_DIR)/views/ars_lane_$(corner).lib)
ECO_TOP_GDS_CELLS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
                    $(ECO_LANE_DIR)/final.gds

$(ECO_TOP_DIR)/1_eco.odb: $(ECO_TOP_DIR)/start.sha256 flow/eco/top.tcl $(ECO_INPUTS) $(ECO_TOP_VIEWS) flow/top/settings.tcl flow/constraints/ars_top.sdc
	@$(call need_input,eco top,$(LANE_LEF))
	cmp $(LANE_LEF) $(ECO_LANE_DIR)/views/ars_lane.lef \
	  || { echo "eco top: the lane's ECO abstract differs from the frozen one"; exit 1; }
	mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	@$(call eco_run,ars_top,top,flow/eco/top.tcl,1_eco,$(ECO_TOP_DIR),IN_DB=$(ECO_TOP_START) OUT_DB=$@ \
	  REPLACED_DB=$(ECO_TOP_DIR)/1_replaced.odb \
	  $(ECO_TOP_LIBS) ECO_HOOKS=$(ECO_HOOKS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) KIT_UPDATE=$(KIT_UPDATE) \
	  DRC_REPORT=$(ECO_TOP_DIR)/reports/route_drc.rpt)
	cp $(ECO_TOP_DIR)/logs/1_eco.log $(ECO_TOP_DIR)/reports/eco.log
	grep -E '^eco (frozen|replaced|first repair|repaired|repair):' $(ECO_TOP_DIR)/reports/eco.log

$(ECO_TOP_DIR)/1_replaced.odb: $(ECO_TOP_DIR)/1_eco.odb ;

# fill, layout files and routed timing, by the frozen top's own final stage
$(ECO_TOP_DIR)/10_final.odb: $(ECO_TOP_DIR)/1_eco.odb flow/top/final.tcl flow/top/settings.tcl flow/top/corners.tcl
	@$(call eco_run,ars_top,top,flow/top/final.tcl,10_final,$(ECO_TOP_DIR),IN_DB=$< OUT_DB=$@ \
	  $(ECO_TOP_LIBS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) OUT_DEF=$(ECO_TOP_DIR)/final.def OUT_NETLIST=$(ECO_TOP_DIR)/final.v)
	cp $(ECO_TOP_DIR)/logs/10_final.log $(ECO_TOP_DIR)/reports/route.log
	grep -E '^routed' $(ECO_TOP_DIR)/reports/route.log

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v: $(ECO_TOP_DIR)/10_final.odb ;

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_TOP_GDS_CELLS) flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_top --lef $(ars_top_LEFS) --gds $(ECO_TOP_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO_TOP_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(ECO_TOP_DIR)/logs/stream_gds.log

$(ECO_TOP_DIR)/views/ars_top.lef: $(ECO_TOP_DIR)/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/abstract.tcl,abstract,$(ECO_TOP_DIR),IN_DB=$< OUT_LEF=$@)

$(ECO_TOP_DIR)/views/ars_top_%.lib: $(ECO_TOP_DIR)/10_final.odb $(ECO_LANE_DIR)/views/ars_lane_%.lib flow/top/views.tcl flow/top/settings.tcl flow/constraints/ars_top.sdc
	mkdir -p $(@D)
	@$(call eco_run,ars_top,top,flow/top/views.tcl,views_$*,$(ECO_TOP_DIR),IN_DB=$< OUT_LIB=$@ CORNER=$* \
	  LIB_FILES="$(call eco_top_libs,$*)" LAYOUT_HOOKS=$(LAYOUT_HOOKS))

# what the ECO changed against the frozen top
$(ECO_TOP_DIR)/reports/compare.txt: $(ECO_TOP_DIR)/final.def flow/eco/compare.py
	@$(call need_input,eco compare,$(TOP_DIR)/final.def)
	python3 flow/eco/compare.py --start $(TOP_DIR)/final.def --eco $< > $@.tmp
	mv $@.tmp $@
	grep '^eco compare:' $@

.PHONY: eco-top eco-top-views

eco-top: $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.gds eco-top-views $(ECO_TOP_DIR)/reports/compare.txt
eco-top-views: $(ECO_TOP_DIR)/views/ars_top.lef $(foreach corner,SS TT FF,$(ECO_TOP_DIR)/views/ars_top_$(corner).lib)

# ----------------------------------------------------------------------------
# Checks of the ECO layouts
# ----------------------------------------------------------------------------

# No instance of a barred cell may stay. The project's own checks run again
# on the ECO's files through their variables, with their reports under
# build/checks-eco. Flat timing needs both levels' ECO layouts and extracts
# them with the update's rules.
ECO_CHECKS_DIR := $(BUILD)/checks-eco
ECO_BANNED_DEF_ars_lane ?= $(ECO_LANE_DIR)/final.def
ECO_BANNED_DEF_ars_top  ?= $(ECO_TOP_DIR)/final.def
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) \
                 SLVT_DEF_ars_lane=$(ECO_LANE_DIR)/final.def SLVT_DEF_ars_top=$(ECO_TOP_DIR)/final.def \
                 SCAN_DB_ars_lane=$(ECO_LANE_DIR)/10_final.odb SCAN_DB_ars_top=$(ECO_TOP_DIR)/10_final.odb \
                 FLAT_DIR=$(BUILD)/flat-eco FLAT_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
                 FLAT_DB_ars_lane=$(ECO_LANE_DIR)/10_final.odb FLAT_DB_ars_top=$(ECO_TOP_DIR)/10_final.odb \
                 FLAT_NETLIST_ars_lane=$(ECO_LANE_DIR)/final.v FLAT_NETLIST_ars_top=$(ECO_TOP_DIR)/final.v

define eco_banned_check
check-eco-banned-$(1):
	@mkdir -p $(ECO_CHECKS_DIR)/$(1)
	@python3 flow/checks/banned_cells.py --level $(1) --def $$(ECO_BANNED_DEF_$(1)) \
	  --dont-use $(KIT_UPDATE)/dont_use.txt > $(ECO_CHECKS_DIR)/$(1)/banned.txt; \
	  status=$$$$?; tail -n 1 $(ECO_CHECKS_DIR)/$(1)/banned.txt; exit $$$$status
endef

$(foreach level,ars_lane ars_top,$(eval $(call eco_banned_check,$(level))))

.PHONY: check-eco-banned-ars_lane check-eco-banned-ars_top check-eco-lane check-eco-top check-eco-flat checks-eco

check-eco-lane: check-eco-banned-ars_lane
	@$(MAKE) -s --no-print-directory $(ECO_CHECK_VARS) check-slvt-ars_lane check-scan-ars_lane

check-eco-top: check-eco-banned-ars_top
	@$(MAKE) -s --no-print-directory $(ECO_CHECK_VARS) check-slvt-ars_top check-scan-ars_top

check-eco-flat:
	@$(MAKE) -s --no-print-directory $(ECO_CHECK_VARS) check-flat

checks-eco:
	@failed=""; \
	for name in lane top flat; do \
	  $(MAKE) -s --no-print-directory check-eco-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-eco: FAIL:$$failed"; exit 1; fi; \
	echo "checks-eco: pass"

# ----------------------------------------------------------------------------
# Timing before repair, for the ECO report
# ----------------------------------------------------------------------------

# Each level is timed with the update's extraction in both modes, setup at
# SS and hold at FF, one corner a session: the frozen database as it is, and
# the database with its barred cells replaced and not yet repaired. The top
# reads the lanes' ECO views in both. The figures are a report; the target
# fails only where one could not be written.
ECO_TIMING_DIR := $(BUILD)/eco-timing
ECO_TIMING_CASES := func_SS func_FF shift_SS shift_FF

eco_timing_libs_ars_lane = $(call corner_libs,$(1)) $(ars_lane_MACRO_LIBS)
eco_timing_libs_ars_top  = $(call eco_top_libs,$(1))

# $(1) level, $(2) script folder, $(3) state, $(4) database, $(5) mode_corner,
# $(6) the file that make follows for the database
define eco_timing_case
$(ECO_TIMING_DIR)/$(1)/$(3)_$(5).log: $(6) flow/eco/timing.tcl flow/constraints/$(1).sdc $(if $(filter ars_top,$(1)),$(ECO_TOP_VIEWS))
	@mkdir -p $(ECO_TIMING_DIR)/$(1)/logs
	@$$(call eco_run,$(1),$(2),flow/eco/timing.tcl,$(3)_$(5),$(ECO_TIMING_DIR)/$(1),IN_DB=$(4) STATE=$(3) \
	  ARS_MODE=$(word 1,$(subst _, ,$(5))) CORNER=$(word 2,$(subst _, ,$(5))) \
	  LIB_FILES="$$(call eco_timing_libs_$(1),$(word 2,$(subst _, ,$(5))))" LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	@cp $(ECO_TIMING_DIR)/$(1)/logs/$(3)_$(5).log $$@
endef

$(foreach case,$(ECO_TIMING_CASES),\
  $(eval $(call eco_timing_case,ars_lane,lane,frozen,$(ECO_LANE_START),$(case),$(ECO_LANE_DIR)/start.sha256)) \
  $(eval $(call eco_timing_case,ars_lane,lane,replaced,$(ECO_LANE_DIR)/1_replaced.odb,$(case),$(ECO_LANE_DIR)/1_replaced.odb)) \
  $(eval $(call eco_timing_case,ars_top,top,frozen,$(ECO_TOP_START),$(case),$(ECO_TOP_DIR)/start.sha256)) \
  $(eval $(call eco_timing_case,ars_top,top,replaced,$(ECO_TOP_DIR)/1_replaced.odb,$(case),$(ECO_TOP_DIR)/1_replaced.odb)))

ECO_TIMING_LOGS = $(foreach level,ars_lane ars_top,$(foreach state,frozen replaced,\
                    $(foreach case,$(ECO_TIMING_CASES),$(ECO_TIMING_DIR)/$(level)/$(state)_$(case).log)))

.PHONY: eco-timing

eco-timing: $(ECO_TIMING_LOGS)
	@failed=0; \
	for log in $(ECO_TIMING_LOGS); do \
	  grep -h '^eco timing' $$log || { echo "eco timing: FAIL, no summary in $$log"; failed=1; }; \
	done > $(ECO_TIMING_DIR)/summary.txt; \
	cat $(ECO_TIMING_DIR)/summary.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Picture of the ECO release
# ----------------------------------------------------------------------------

ECO_TOP_LEFS = $(filter-out $(LANE_LEF),$(ars_top_LEFS)) $(ECO_LANE_DIR)/views/ars_lane.lef

doc/img/ars_top_eco_routed.png: $(ECO_TOP_DIR)/final.def flow/top/picture_routed.tcl
	LEF_FILES="$(ECO_TOP_LEFS)" IN_DEF=$< OUT_PNG=$@ \
	  $(call picture_run,flow/top/picture_routed.tcl,$(ECO_TOP_DIR)/logs/picture_routed.log)
	$(call picture_shrink,$@)
