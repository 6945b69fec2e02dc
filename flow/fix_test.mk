# ============================================================================
# fix_test.mk : release 1.4 fault tests on the fix and on release 1.3
# ============================================================================

FIX_TEST_DIR    := $(BUILD)/fix_test
FIX_FAULT_TESTS := tb_slot_table tb_oversize_ready tb_reset_cut
FIX_DESIGN      := designs/ars_top-fix.json
FIX_OLD_DESIGN  := $(FIX_TEST_DIR)/ars_top-old.json
FIX_OLD_BENCH   := $(FIX_TEST_DIR)/bench-old

.PHONY: fix-units fix-units-old fix-bench-old

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

fix-units: $(FIX_SRC)/rtl.ok
	tests/units/fix/run.sh $(FIX_SRC)

# Each fault test must run and fail on release 1.3. A build failure or a
# run without a verdict fails this target.
fix-units-old: $(SPARE_SRC)/rtl.ok
	@mkdir -p $(FIX_TEST_DIR)
	@tests/units/fix/run.sh $(SPARE_SRC) > $(FIX_TEST_DIR)/units-old.log 2>&1; \
	  cat $(FIX_TEST_DIR)/units-old.log; \
	  missed=0; \
	  for test in $(FIX_FAULT_TESTS); do \
	    if grep -q "^$$test: FAIL (" $(FIX_TEST_DIR)/units-old.log; then \
	      echo "fix-units-old: $$test fails on release 1.3"; \
	    else \
	      echo "fix-units-old: FAIL, $$test did not fail on release 1.3"; \
	      missed=1; \
	    fi; \
	  done; \
	  exit $$missed

# ----------------------------------------------------------------------------
# Bench runs against release 1.3
# ----------------------------------------------------------------------------

# The patched bench runs on release 1.3's RTL, the reset runs and the fault
# runs alone. Each must fail with its own fault's message, because the ID
# read fails every run that makes it.
fix-bench-old: $(FIX_SRC)/tb.ok $(SPARE_SRC)/rtl.ok
	@python3 tests/units/fix/bench_old.py design $(FIX_DESIGN) $(SPARE_SRC) $(FIX_OLD_DESIGN)
	@signoff run signoff/ars_top.toml -D variant=spare -D design=$(FIX_OLD_DESIGN) --only lock,design,bench \
	  -j $(THREADS) --out $(FIX_OLD_BENCH) > $(FIX_TEST_DIR)/bench-old.log 2>&1; \
	  tail -n 8 $(FIX_TEST_DIR)/bench-old.log
	@python3 tests/units/fix/bench_old.py judge $(FIX_OLD_BENCH)
