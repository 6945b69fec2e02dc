# ============================================================================
# bench.mk : testbench vectors and runs
# ============================================================================

BENCH_TESTS   := workload strips slow_slice extremes errors ahb reset_core reset_fabric reset_min
BENCH_DIR     := $(BUILD)/tb
BENCH_PERIOD  := 0.689
BENCH_SEED    := 1
BENCH_RANDOM  := 7

# compile order: package, wrappers, lane, top, macro models, bench
BENCH_SOURCES := rtl/ars_pkg.sv \
                 $(sort $(wildcard rtl/common/*.sv)) \
                 $(sort $(wildcard rtl/lane/*.sv)) \
                 $(sort $(wildcard rtl/top/*.sv)) \
                 $(sort $(wildcard tb/models/*.sv)) \
                 $(sort $(wildcard tb/*.sv))

BENCH_VECTORS := $(wildcard tb/vectors/*/*.hex)

# A run passes when its last line, simulator reports aside, is BENCH PASS and
# nothing failed on the way. The log then moves from $(1) to $(2).
bench_verdict = grep -v '^- ' $(1) | grep -v '^ *$$' | tail -n 1 | grep -qx 'BENCH PASS' \
                  && ! grep -q 'BENCH FAIL\|%Error' $(1) && mv $(1) $(2) \
                  || { grep -m 12 'ERROR\|BENCH\|%Error\|error' $(1); echo "$(2): failed"; exit 1; }

.PHONY: vectors bench bench-list bench-verilator bench-sim bench-random

# ----------------------------------------------------------------------------
# Vectors and file list
# ----------------------------------------------------------------------------

vectors: tb/gen_vectors.py model/ars_model.py
	python3 tb/gen_vectors.py

bench-list:
	printf '%s\n' $(BENCH_SOURCES) > tb/bench.f

# The simulator reads tb/bench.f, so a source added since the list was
# written stops the runs instead of leaving a module out.
$(BENCH_DIR)/bench.f.ok: tb/bench.f $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) | diff -q - tb/bench.f > /dev/null \
	  || { echo "tb/bench.f is out of date: make bench-list"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Verilator, with the options of the sign-off bench runs
# ----------------------------------------------------------------------------

$(BENCH_DIR)/verilator/bench: $(BENCH_DIR)/bench.f.ok
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module ars_tb -o bench --Mdir $(@D) -j $(THREADS) -f tb/bench.f > $(@D)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

$(BENCH_DIR)/verilator/%.log: $(BENCH_DIR)/verilator/bench $(BENCH_VECTORS)
	$(BENCH_DIR)/verilator/bench +test=$* +period_ns=$(BENCH_PERIOD) > $@.run 2>&1 || true
	$(call bench_verdict,$@.run,$@)

bench-verilator: $(patsubst %,$(BENCH_DIR)/verilator/%.log,$(BENCH_TESTS))

# ----------------------------------------------------------------------------
# The simulator, in four states
# ----------------------------------------------------------------------------

$(BENCH_DIR)/sim/%.log: $(BENCH_DIR)/bench.f.ok $(BENCH_VECTORS)
	mkdir -p $(@D)
	$(call simulate,tb/bench.f,ars_tb,$(BENCH_SEED)) +test=$* +period_ns=$(BENCH_PERIOD) > $@.run 2>&1 || true
	$(call bench_verdict,$@.run,$@)

bench-sim: $(patsubst %,$(BENCH_DIR)/sim/%.log,$(BENCH_TESTS))

# The resets from a random start of the design's registers. The tools
# include gives the command, as for every other simulator run.
$(BENCH_DIR)/random/%.log: $(BENCH_DIR)/bench.f.ok $(BENCH_VECTORS)
	mkdir -p $(@D)
	$(if $(simulate_random),,$(error the tools include defines no simulate_random))
	$(call simulate_random,tb/bench.f,ars_tb,$(BENCH_RANDOM),ars_top) +test=$* +period_ns=$(BENCH_PERIOD) > $@.run 2>&1 || true
	$(call bench_verdict,$@.run,$@)

bench-random: $(BENCH_DIR)/random/reset_min.log $(BENCH_DIR)/random/reset_core.log

bench: bench-verilator bench-sim
