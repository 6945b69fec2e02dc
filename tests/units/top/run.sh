#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the top-level unit benches in Verilator
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../../.."

BUILD=build/units/top
SEED=${SEED:-1}
BENCHES=${*:-"tb_ahb_bridge tb_row_sched tb_corr_seq tb_top_regs"}

passed=0
failed=0

# lint of the top-level RTL, with the lane stand-in in place of the lanes
mkdir -p "$BUILD"
if verilator --lint-only -Wall --top-module ars_top tests/units/top/lint.vlt \
     -f tests/units/top/lint.f > "$BUILD/lint.log" 2>&1; then
  echo "lint: clean"
  passed=$((passed + 1))
else
  echo "lint: FAIL, see $BUILD/lint.log"
  failed=$((failed + 1))
fi

for bench in $BENCHES; do
  mkdir -p "$BUILD/$bench"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ps/100fs -Wno-fatal -Wno-lint -Wno-style \
       -f "tests/units/top/$bench.f" --top-module tb \
       -Mdir "$BUILD/$bench" -o tb > "$BUILD/$bench/build.log" 2>&1; then
    echo "$bench: build failed, see $BUILD/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$BUILD/$bench/tb" "+verilator+seed+$SEED" > "$BUILD/$bench/run.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/$bench/run.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ "$summary" == *" 0 failed" ]]; then
    echo "$bench: $summary"
    passed=$((passed + 1))
  else
    echo "$bench: FAIL${summary:+ ($summary)}, see $BUILD/$bench/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
