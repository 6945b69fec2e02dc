# ============================================================================
# spare_check.mk : release 1.3, check of the spare cells
# ============================================================================

# Each level's final DEF is checked against the plan and the list of spares
# that the layout script wrote. The chain list is the spare folder's own
# where it has one, else the one its start database was stitched with.
SPARE_PLAN       ?= flow/spare/plan.txt
SPARE_CHECKS_DIR ?= $(BUILD)/checks-spare

SPARE_CHECK_FROM_ars_lane := $(SPARE_LANE_DIR)
SPARE_CHECK_FROM_ars_top  := $(SPARE_TOP_DIR)
ars_lane_START_CHAINS     := $(BUILD)/ars_lane/scan_chains.txt
ars_top_START_CHAINS      := $(STATUS_DIR)/scan_chains.txt

# $(1) level, $(2) DEF, $(3) spare list
spare_check_run = python3 flow/checks/spare_check.py --level $(1) --plan $(SPARE_PLAN) --def $(2) --spares $(3) \
                  --chains $(SPARE_CHECK_CHAINS_$(1)) --lef $($(1)_LEFS)

define spare_check
SPARE_CHECK_DEF_$(1)    ?= $(SPARE_CHECK_FROM_$(1))/final.def
SPARE_CHECK_LIST_$(1)   ?= $(SPARE_CHECK_FROM_$(1))/spares.txt
SPARE_CHECK_CHAINS_$(1) ?= $$(firstword $$(wildcard $(SPARE_CHECK_FROM_$(1))/scan_chains.txt) $($(1)_START_CHAINS))

check-spare-$(1):
	@$$(call need_input,spare $(1),$$(SPARE_CHECK_DEF_$(1)))
	@$$(call need_input,spare $(1),$$(SPARE_CHECK_LIST_$(1)))
	@mkdir -p $(SPARE_CHECKS_DIR)/$(1)
	@$$(call spare_check_run,$(1),$$(SPARE_CHECK_DEF_$(1)),$$(SPARE_CHECK_LIST_$(1))) > $(SPARE_CHECKS_DIR)/$(1)/spare.txt; \
	  status=$$$$?; cat $(SPARE_CHECKS_DIR)/$(1)/spare.txt; exit $$$$status
endef

$(foreach level,ars_lane ars_top,$(eval $(call spare_check,$(level))))

.PHONY: check-spare check-spare-ars_lane check-spare-ars_top check-spare-bad

check-spare: check-spare-ars_lane check-spare-ars_top

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# Six copies of one level, each damaged in one way, must each fail the rule
# named after the colon. The level must pass first, or every copy would
# fail for the same reason.
SPARE_BAD_LEVEL ?= ars_lane
SPARE_BAD_DIR   ?= $(SPARE_CHECKS_DIR)/bad
SPARE_BAD_CASES := missing:placement moved:placement untied:ties gap:grid keepout:keep-outs block:blocks

check-spare-bad:
	@rm -rf $(SPARE_BAD_DIR)
	@mkdir -p $(SPARE_BAD_DIR)
	@$(call spare_check_run,$(SPARE_BAD_LEVEL),$(SPARE_CHECK_DEF_$(SPARE_BAD_LEVEL)),$(SPARE_CHECK_LIST_$(SPARE_BAD_LEVEL))) \
	  > $(SPARE_BAD_DIR)/good.txt \
	  || { tail -n 1 $(SPARE_BAD_DIR)/good.txt; echo "spare bad: not run, $(SPARE_BAD_LEVEL) fails before any damage"; exit 1; }
	@python3 flow/checks/spare_bad.py --level $(SPARE_BAD_LEVEL) --plan $(SPARE_PLAN) \
	  --def $(SPARE_CHECK_DEF_$(SPARE_BAD_LEVEL)) --spares $(SPARE_CHECK_LIST_$(SPARE_BAD_LEVEL)) \
	  --lef $($(SPARE_BAD_LEVEL)_LEFS) --out $(SPARE_BAD_DIR) \
	  || { echo "spare bad: not run, no damaged copies"; exit 1; }
	@failed=0; \
	for entry in $(SPARE_BAD_CASES); do \
	  name=$${entry%%:*}; rule=$${entry#*:}; folder=$(SPARE_BAD_DIR)/$$name; \
	  $(call spare_check_run,$(SPARE_BAD_LEVEL),$$folder/final.def,$$folder/spares.txt) > $$folder/check.txt; \
	  status=$$?; \
	  found=$$(grep -A 1 "^spare $(SPARE_BAD_LEVEL), $$rule: FAIL" $$folder/check.txt | sed -n '2s/^ *//p'); \
	  if [ $$status -ne 0 ] && [ -n "$$found" ]; then \
	    echo "spare bad $$name: fails on $$rule, $$found"; \
	  else \
	    echo "spare bad $$name: FAIL, the check did not fail on $$rule (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
