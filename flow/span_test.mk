# ============================================================================
# span_test.mk : fault tests of releases 1.5 and 1.6 on older RTL
# ============================================================================

SPAN_TEST_DIR     ?= $(BUILD)/span_test
SPAN_OLD_RTL      ?= $(FIX_SRC)
GRADE_FIX_RTL     ?= $(GRADE_FIX_SRC)
GRADE_OLD_RTL     ?= $(STATUS_SRC)
GRADE_FAULT_TESTS := tb_slot_table tb_oversize_ready tb_reset_cut

.PHONY: span-bench-old span-units span-units-old grade-fix-units grade-fix-units-old grade-fix-bench-old

# ----------------------------------------------------------------------------
# Release 1.5's bench against release 1.4
# ----------------------------------------------------------------------------

# Release 1.4's design with release 1.5's bench, the cfg_stop run alone. It
# must stop with a CFG_ERR lane holding its slice and, through the
# renderer's lead, every other slice. A stop of another kind, or a failed
# ID read, does not count.
span-bench-old: $(SPAN_SRC)/tb.ok $(SPAN_OLD_RTL)/rtl.ok
	@python3 tests/units/fix/bench_old.py design designs/ars_top-fix.json $(SPAN_OLD_RTL) \
	  $(SPAN_TEST_DIR)/ars_top-old.json --runs span --bench $(SPAN_SRC)
	@signoff run signoff/ars_top.toml -D variant=fix -D design=$(SPAN_TEST_DIR)/ars_top-old.json \
	  --only lock,design,bench -j $(THREADS) --out $(SPAN_TEST_DIR)/bench-old > $(SPAN_TEST_DIR)/bench-old.log 2>&1; \
	  tail -n 8 $(SPAN_TEST_DIR)/bench-old.log
	@python3 tests/units/fix/bench_old.py judge $(SPAN_TEST_DIR)/bench-old --runs span

# ----------------------------------------------------------------------------
# Release bound and readiness of failing row sets
# ----------------------------------------------------------------------------

span-units: $(SPAN_SRC)/rtl.ok $(GRADE_FIX_RTL)/rtl.ok
	tests/units/span/run.sh $(SPAN_SRC)
	tests/units/span/run.sh $(GRADE_FIX_RTL)

# The bench must run and fail on releases 1.4 and 1.2. A build failure or a
# run without a verdict fails this target.
span-units-old: $(SPAN_OLD_RTL)/rtl.ok $(GRADE_OLD_RTL)/rtl.ok
	@mkdir -p $(SPAN_TEST_DIR)
	@missed=0; \
	for root in $(SPAN_OLD_RTL) $(GRADE_OLD_RTL); do \
	  tests/units/span/run.sh $$root > $(SPAN_TEST_DIR)/span-units-old.log 2>&1; \
	  cat $(SPAN_TEST_DIR)/span-units-old.log; \
	  if grep -q "^tb_span_release: FAIL (" $(SPAN_TEST_DIR)/span-units-old.log; then \
	    echo "span-units-old: tb_span_release fails on $$root"; \
	  else \
	    echo "span-units-old: FAIL, tb_span_release did not fail on $$root"; \
	    missed=1; \
	  fi; \
	done; \
	exit $$missed

# ----------------------------------------------------------------------------
# Unit tests on the 1.6 GHz grade
# ----------------------------------------------------------------------------

grade-fix-units: $(GRADE_FIX_RTL)/rtl.ok
	tests/units/fix/run.sh $(GRADE_FIX_RTL)

# Each fault test must run and fail on release 1.2. A build failure or a
# run without a verdict fails this target.
grade-fix-units-old: $(GRADE_OLD_RTL)/rtl.ok
	@mkdir -p $(SPAN_TEST_DIR)
	@tests/units/fix/run.sh $(GRADE_OLD_RTL) > $(SPAN_TEST_DIR)/units-old.log 2>&1; \
	  cat $(SPAN_TEST_DIR)/units-old.log; \
	  missed=0; \
	  for test in $(GRADE_FAULT_TESTS); do \
	    if grep -q "^$$test: FAIL (" $(SPAN_TEST_DIR)/units-old.log; then \
	      echo "grade-fix-units-old: $$test fails on release 1.2"; \
	    else \
	      echo "grade-fix-units-old: FAIL, $$test did not fail on release 1.2"; \
	      missed=1; \
	    fi; \
	  done; \
	  exit $$missed

# ----------------------------------------------------------------------------
# Release 1.6's bench against release 1.2
# ----------------------------------------------------------------------------

# Release 1.2's design with release 1.6's bench: top_rows and cfg_stop at
# 0.625 ns, the reset runs at 0.627 ns, where the fabric edges walk across
# the core cycle. Each must fail with its own fault's message.
grade-fix-bench-old: $(GRADE_FIX_SRC)/tb.ok $(GRADE_OLD_RTL)/rtl.ok
	@python3 tests/units/fix/bench_old.py design designs/ars_top_1600.json $(GRADE_OLD_RTL) \
	  $(SPAN_TEST_DIR)/ars_top_1600-old.json --runs grade --bench $(GRADE_FIX_SRC)
	@signoff run signoff/ars_top.toml -D variant=status -D design=$(SPAN_TEST_DIR)/ars_top_1600-old.json \
	  --only lock,design,bench -j $(THREADS) --out $(SPAN_TEST_DIR)/grade-bench-old \
	  > $(SPAN_TEST_DIR)/grade-bench-old.log 2>&1; \
	  tail -n 8 $(SPAN_TEST_DIR)/grade-bench-old.log
	@python3 tests/units/fix/bench_old.py judge $(SPAN_TEST_DIR)/grade-bench-old --runs grade
