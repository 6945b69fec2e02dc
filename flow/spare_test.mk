# ============================================================================
# spare_test.mk : release 1.3, revision flips of the top
# ============================================================================

# The lanes stand as stubs built from the ports of a lane netlist, since an
# ID read never reaches them. SPARE_FLIP_NETLIST takes another netlist, such
# as the reference $(SPARE_TOP_DIR)/ref/synth.v before the layout has
# written the final one, or a damaged copy.
SPARE_ID           := 0x41525303
SPARE_FLIP_NETLIST ?= $(SPARE_TOP_DIR)/final.v
SPARE_FLIP_LANE    ?= $(firstword $(wildcard $(SPARE_LANE_DIR)/final.v) $(ECO_LANE_DIR)/final.v)
SPARE_FLIP_DIR     ?= $(BUILD)/checks-spare/flip
SPARE_FLIP_MODELS   = $(SCAN_CELLS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv

.PHONY: spare-flip

spare-flip: $(SCAN_CELLS)
	@$(call need_input,revision flip,$(SPARE_FLIP_NETLIST))
	@$(call need_input,revision flip,$(SPARE_FLIP_LANE))
	@rm -rf $(SPARE_FLIP_DIR)
	@mkdir -p $(SPARE_FLIP_DIR)
	@python3 flow/checks/revision_flip.py --netlist $(SPARE_FLIP_NETLIST) --lane-netlist $(SPARE_FLIP_LANE) \
	  --models $(SPARE_FLIP_MODELS) --expect $(SPARE_ID) --build "$(call verilate,)" \
	  --out $(SPARE_FLIP_DIR) > $(SPARE_FLIP_DIR)/verdict.txt 2>&1; \
	  status=$$?; cat $(SPARE_FLIP_DIR)/verdict.txt; \
	  grep -q '^revision flip: pass' $(SPARE_FLIP_DIR)/verdict.txt && exit $$status; \
	  grep -q '^revision flip: FAIL' $(SPARE_FLIP_DIR)/verdict.txt || echo "revision flip: FAIL, no verdict, the script stopped"; \
	  exit 1
