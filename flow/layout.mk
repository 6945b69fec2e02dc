# ============================================================================
# layout.mk : floorplan, power grid, scan and placement of both levels
# ============================================================================

include tools/layout_hooks.mk

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
LANE_LEF  = $(BUILD)/ars_lane/views/ars_lane.lef

ars_lane_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
ars_top_LEFS  = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_LEF)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A level's settings, and a speed grade's own where ARS_GRADE names one
settings_files = flow/$(1)/settings.tcl $(if $(ARS_GRADE),flow/$(1)/grade_$(ARS_GRADE).tcl $(GRADE_INPUTS_$(1)))

# Every stage starts from the previous stage's database in a fresh session:
# floorplan, power grid, scan swap, global placement, scan stitch, detailed
# placement. $(1) is the level, $(2) its script folder under flow/.
layout_env = LEF_FILES="$($(1)_LEFS)" \
             LIB_FILES="$(CELL_LIBS) $($(1)_MACRO_LIBS)" \
             SDC=flow/constraints/$(1).sdc \
             ARS_MODE=func \
             PLATFORM_DIR=$(PLATFORM_DIR) \
             LAYER_RC=$(LAYER_RC) \
             RC_RULES=$(RC_RULES) \
             LEVEL_SETTINGS=flow/$(2)/settings.tcl

# $(3) script, $(4) log name, $(5) further variables
layout_run = echo "layout $(1): $(4)"; \
             $(call layout_env,$(1),$(2)) $(5) \
             $(call router_run,$(3),$(BUILD)/$(1)/logs/$(4).log) > /dev/null \
             || { tail -30 $(BUILD)/$(1)/logs/$(4).log; exit 1; }

define layout_level
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v flow/$(2)/floorplan.tcl $(call settings_files,$(2)) $($(1)_LEFS)
	mkdir -p $(BUILD)/$(1)/logs
	@$$(call layout_run,$(1),$(2),flow/$(2)/floorplan.tcl,1_floorplan,NETLIST=$$< OUT_DB=$$@)

$(BUILD)/$(1)/2_power.odb: $(BUILD)/$(1)/1_floorplan.odb flow/$(2)/pdn.tcl
	@$$(call layout_run,$(1),$(2),flow/$(2)/pdn.tcl,2_power,IN_DB=$$< OUT_DB=$$@ BUMP_FILE=$(BUILD)/$(1)/bumps.csv SOURCE_FILE=$(BUILD)/$(1)/feed_points.csv)

$(BUILD)/$(1)/3_scan_swap.odb: $(BUILD)/$(1)/2_power.odb flow/scan/swap.tcl flow/scan/trace.tcl
	@$$(call layout_run,$(1),$(2),flow/scan/swap.tcl,3_scan_swap,IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/3_scan_swap.odb flow/$(2)/global_place.tcl flow/constraints/$(1).sdc
	@$$(call layout_run,$(1),$(2),flow/$(2)/global_place.tcl,4_global_place,IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/4_global_place.odb flow/scan/stitch.tcl flow/scan/trace.tcl
	@$$(call layout_run,$(1),$(2),flow/scan/stitch.tcl,5_scan_stitch,IN_DB=$$< OUT_DB=$$@ CHAIN_FILE=$(BUILD)/$(1)/scan_chains.txt)

$(BUILD)/$(1)/6_detail_place.odb: $(BUILD)/$(1)/5_scan_stitch.odb flow/$(2)/detail_place.tcl flow/constraints/$(1).sdc
	@$$(call layout_run,$(1),$(2),flow/$(2)/detail_place.tcl,6_detail_place,IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/reports/place.log: $(BUILD)/$(1)/6_detail_place.odb flow/$(2)/report_place.tcl flow/constraints/$(1).sdc
	mkdir -p $$(@D)
	@$$(call layout_run,$(1),$(2),flow/$(2)/report_place.tcl,report_place,IN_DB=$$<)
	cp $(BUILD)/$(1)/logs/report_place.log $$@
	grep -E '^(placement|global route):|^Design area|^Total ' $$@

$(BUILD)/$(1)/floorplan_check.txt: $(BUILD)/$(1)/6_detail_place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py --level $(2) --settings flow/$(2)/settings.tcl \
	  --floorplan $(BUILD)/$(1)/1_floorplan.def --placed $(BUILD)/$(1)/6_detail_place.def \
	  --chains $(BUILD)/$(1)/scan_chains.txt --lef $($(1)_LEFS) > $$@.tmp \
	  || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

doc/img/$(1)_placed.png: $(BUILD)/$(1)/6_detail_place.odb flow/$(2)/picture.tcl
	mkdir -p $$(@D)
	LEF_FILES="$($(1)_LEFS)" IN_DEF=$(BUILD)/$(1)/6_detail_place.def OUT_PNG=$$@ \
	  $$(call picture_run,flow/$(2)/picture.tcl,$(BUILD)/$(1)/logs/picture.log)
	$$(call picture_shrink,$$@)
endef

$(eval $(call layout_level,ars_lane,lane))
$(eval $(call layout_level,ars_top,top))

# The top reads the abstract of the final lane, because the lane's back end
# moves some pins off the power straps.
$(LANE_LEF): $(BUILD)/ars_lane/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call layout_run,ars_lane,lane,flow/abstract.tcl,abstract,IN_DB=$< OUT_LEF=$@)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: lane-place top-place place-report check-lane check-top check-floorplan layout-pictures

lane-place: $(BUILD)/ars_lane/6_detail_place.odb
top-place: $(BUILD)/ars_top/6_detail_place.odb
place-report: $(BUILD)/ars_lane/reports/place.log $(BUILD)/ars_top/reports/place.log
check-lane: $(BUILD)/ars_lane/floorplan_check.txt
check-top: $(BUILD)/ars_top/floorplan_check.txt
check-floorplan: check-lane check-top
layout-pictures: doc/img/ars_lane_placed.png doc/img/ars_top_placed.png

# ----------------------------------------------------------------------------
# Lane clock tree, routing and views
# ----------------------------------------------------------------------------

corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

LANE_DIR     = $(BUILD)/ars_lane
LANE_HOOKS   = tools/lane_hooks.tcl
LANE_CORNERS = TYPICAL_LIB_FILES="$(call corner_libs,TT) $(ars_lane_MACRO_LIBS)" \
               FAST_LIB_FILES="$(call corner_libs,FF) $(ars_lane_MACRO_LIBS)" \
               LANE_HOOKS=$(LANE_HOOKS)
LANE_TIMING  = flow/lane/corners.tcl $(call settings_files,lane) flow/constraints/ars_lane.sdc $(LANE_HOOKS)

$(LANE_DIR)/7_cts.odb: $(LANE_DIR)/6_detail_place.odb flow/lane/cts.tcl $(LANE_TIMING)
	@$(call layout_run,ars_lane,lane,flow/lane/cts.tcl,7_cts,IN_DB=$< OUT_DB=$@ $(LANE_CORNERS))

$(LANE_DIR)/8_global_route.odb: $(LANE_DIR)/7_cts.odb flow/lane/global_route.tcl $(LANE_TIMING)
	mkdir -p $(LANE_DIR)/reports
	@$(call layout_run,ars_lane,lane,flow/lane/global_route.tcl,8_global_route,IN_DB=$< OUT_DB=$@ $(LANE_CORNERS) CONGESTION_REPORT=$(LANE_DIR)/reports/congestion.rpt)

$(LANE_DIR)/9_detail_route.odb: $(LANE_DIR)/8_global_route.odb flow/lane/detail_route.tcl flow/lane/eco.tcl $(LANE_TIMING)
	@$(call layout_run,ars_lane,lane,flow/lane/detail_route.tcl,9_detail_route,IN_DB=$< OUT_DB=$@ $(LANE_CORNERS) DRC_REPORT=$(LANE_DIR)/reports/route_drc.rpt)

# hold at the fast and typical corners, each in a session of its own
define lane_hold
$(LANE_DIR)/9_hold_$(1).odb: $(2) flow/lane/hold_corner.tcl flow/lane/eco.tcl $(LANE_TIMING)
	@$$(call layout_run,ars_lane,lane,flow/lane/hold_corner.tcl,9_hold_$(1),IN_DB=$$< OUT_DB=$$@ CORNER=$(1) LIB_FILES="$$(call corner_libs,$(1)) $$(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS) DRC_REPORT=$(LANE_DIR)/reports/route_drc.rpt)
endef

$(eval $(call lane_hold,FF,$(LANE_DIR)/9_detail_route.odb))
$(eval $(call lane_hold,TT,$(LANE_DIR)/9_hold_FF.odb))

$(LANE_DIR)/10_final.odb: $(LANE_DIR)/9_hold_TT.odb flow/lane/final.tcl $(call settings_files,lane)
	@$(call layout_run,ars_lane,lane,flow/lane/final.tcl,10_final,IN_DB=$< OUT_DB=$@ OUT_DEF=$(LANE_DIR)/final.def OUT_NETLIST=$(LANE_DIR)/final.v)

$(LANE_DIR)/final.def $(LANE_DIR)/final.v: $(LANE_DIR)/10_final.odb ;

# The cell libraries hold no SRAM layouts, so the SRAMs stay empty.
LANE_GDS_CELLS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.def flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_lane --lef $(ars_lane_LEFS) --gds $(LANE_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(LANE_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(LANE_DIR)/logs/stream_gds.log

# timing views, one corner a session
$(LANE_DIR)/views/ars_lane_%.lib: $(LANE_DIR)/10_final.odb flow/lane/views.tcl flow/constraints/ars_lane.sdc $(LANE_HOOKS)
	mkdir -p $(@D)
	@$(call layout_run,ars_lane,lane,flow/lane/views.tcl,views_$*,IN_DB=$< OUT_LIB=$@ CORNER=$* LIB_FILES="$(call corner_libs,$*) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))

.PHONY: lane-cts lane-route lane-final lane-views

lane-cts: $(LANE_DIR)/7_cts.odb
lane-route: $(LANE_DIR)/9_detail_route.odb
lane-final: $(LANE_DIR)/final.def $(LANE_DIR)/final.gds
lane-views: $(LANE_LEF) $(foreach corner,SS TT FF,$(LANE_DIR)/views/ars_lane_$(corner).lib)

$(LANE_DIR)/reports/route_%.log: $(LANE_DIR)/10_final.odb flow/lane/report_route.tcl $(LANE_TIMING)
	@$(call layout_run,ars_lane,lane,flow/lane/report_route.tcl,report_route_$*,IN_DB=$< CORNER=$* LIB_FILES="$(call corner_libs,$*) $(ars_lane_MACRO_LIBS)" LANE_HOOKS=$(LANE_HOOKS))
	cp $(LANE_DIR)/logs/report_route_$*.log $@
	grep -E '^final:' $@

.PHONY: lane-report
lane-report: $(foreach corner,SS TT FF,$(LANE_DIR)/reports/route_$(corner).log)

doc/img/ars_lane_routed.png: $(LANE_DIR)/final.def flow/lane/picture.tcl
	mkdir -p $(@D)
	LEF_FILES="$(ars_lane_LEFS)" IN_DEF=$(LANE_DIR)/final.def OUT_PNG=$@ \
	  $(call picture_run,flow/lane/picture.tcl,$(LANE_DIR)/logs/picture_routed.log)
	$(call picture_shrink,$@)

# ----------------------------------------------------------------------------
# Top clock tree, routing and layout
# ----------------------------------------------------------------------------

# Hold is repaired at the fast corner too, with the routed lane's fast
# view. Both of the lane's views are prerequisites, so that neither lags
# behind the lane's layout.
TOP_DIR        = $(BUILD)/ars_top
TOP_FAST_LIBS  = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
                 $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/ars_lane/views/ars_lane_FF.lib
TOP_CORNERS    = FAST_LIB_FILES="$(TOP_FAST_LIBS)" REPORT_DIR=$(TOP_DIR)/reports LAYOUT_HOOKS=$(LAYOUT_HOOKS)
TOP_TIMING     = flow/top/corners.tcl $(call settings_files,top) flow/constraints/ars_top.sdc $(ars_top_MACRO_LIBS) $(TOP_FAST_LIBS) $(LAYOUT_HOOKS)
TOP_GDS_CELLS  = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
                 $(BUILD)/ars_lane/final.gds

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_detail_place.odb flow/top/cts.tcl flow/scan/trace.tcl $(TOP_TIMING)
	mkdir -p $(TOP_DIR)/reports
	@$(call layout_run,ars_top,top,flow/top/cts.tcl,7_cts,IN_DB=$< OUT_DB=$@ $(TOP_CORNERS))

# The router writes its congestion report only where the route overflows.
$(TOP_DIR)/8_global_route.odb: $(TOP_DIR)/7_cts.odb flow/top/global_route.tcl $(TOP_TIMING)
	rm -f $(TOP_DIR)/reports/congestion.rpt
	@$(call layout_run,ars_top,top,flow/top/global_route.tcl,8_global_route,IN_DB=$< OUT_DB=$@ $(TOP_CORNERS))

$(TOP_DIR)/9_detail_route.odb: $(TOP_DIR)/8_global_route.odb flow/top/detail_route.tcl $(TOP_TIMING)
	@$(call layout_run,ars_top,top,flow/top/detail_route.tcl,9_detail_route,IN_DB=$< OUT_DB=$@ $(TOP_CORNERS))

$(TOP_DIR)/10_final.odb: $(TOP_DIR)/9_detail_route.odb flow/top/final.tcl $(TOP_TIMING)
	@$(call layout_run,ars_top,top,flow/top/final.tcl,10_final,IN_DB=$< OUT_DB=$@ $(TOP_CORNERS) OUT_DEF=$(TOP_DIR)/final.def OUT_NETLIST=$(TOP_DIR)/final.v)
	cp $(TOP_DIR)/logs/10_final.log $(TOP_DIR)/reports/route.log
	grep -E '^routed' $(TOP_DIR)/reports/route.log

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/10_final.odb ;

# The lanes come from the routed lane's layout; the SRAMs stay empty.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_GDS_CELLS) flow/stream_gds.py
	$(or $(PYTHON_EXE),python3) flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --top ars_top --lef $(ars_top_LEFS) --gds $(TOP_GDS_CELLS) \
	  --allow-empty 'fakeram.*' --out $@ > $(TOP_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/stream_gds.log; exit 1; }
	tail -1 $(TOP_DIR)/logs/stream_gds.log

doc/img/ars_top_routed.png: $(TOP_DIR)/final.def flow/top/picture_routed.tcl
	LEF_FILES="$(ars_top_LEFS)" IN_DEF=$< OUT_PNG=$@ \
	  $(call picture_run,flow/top/picture_routed.tcl,$(TOP_DIR)/logs/picture_routed.log)
	$(call picture_shrink,$@)

.PHONY: top-cts top-route top-final

top-cts: $(TOP_DIR)/7_cts.odb
top-route: $(TOP_DIR)/9_detail_route.odb
top-final: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds

# views of the routed top, the timing view one corner a session with the
# lanes' view at that corner
$(TOP_DIR)/views/ars_top.lef: $(TOP_DIR)/10_final.odb flow/abstract.tcl
	mkdir -p $(@D)
	@$(call layout_run,ars_top,top,flow/abstract.tcl,abstract,IN_DB=$< OUT_LEF=$@)

$(TOP_DIR)/views/ars_top_%.lib: $(TOP_DIR)/10_final.odb $(LANE_DIR)/views/ars_lane_%.lib flow/top/views.tcl $(call settings_files,top) flow/constraints/ars_top.sdc $(LAYOUT_HOOKS)
	mkdir -p $(@D)
	@$(call layout_run,ars_top,top,flow/top/views.tcl,views_$*,IN_DB=$< OUT_LIB=$@ CORNER=$* LIB_FILES="$(call corner_libs,$*) $(LIB_DIR)/fakeram_256x64.lib $(LANE_DIR)/views/ars_lane_$*.lib" LAYOUT_HOOKS=$(LAYOUT_HOOKS))

.PHONY: top-views
top-views: $(TOP_DIR)/views/ars_top.lef $(foreach corner,SS TT FF,$(TOP_DIR)/views/ars_top_$(corner).lib)
